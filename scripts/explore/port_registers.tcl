# ==========================================================================
# port_registers.tcl : clock arrival of the port registers after the tree
# ==========================================================================

# An exploration, not a check, run on a clock tree database with placement
# parasitics. It finds the registers reached from an input or reaching an
# output through logic (the scan enable left out), and prints their mean
# arrival at SS and the five earliest and latest. With INSERT=1 it also
# tries the loop that was not kept in the flow: a clock buffer of their own
# for the port registers of each leaf net that are over 30 ps early, three
# rounds at most.
#
# Usage: DB=4_cts.odb [INSERT=1] openroad -exit -no_init scripts/explore/port_registers.tcl

source flow/common.tcl
read_db $::env(DB)
read_libs {slow fast}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L
proc functional_mode {} { set_case_analysis 0 [get_ports scan_en] }
proc both_modes {} { unset_case_analysis [get_ports scan_en] }
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
# Port registers
# --------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers on port
# paths, and the specification holds each of them within 5% of the period
# (50 ps) of that mean at every corner. The output registers beside the south
# pins sit on the shortest branches: on the final layout of run
# route-table-gap, 38 of 983 port registers were 50 to 57 ps early at SS.
# Early port registers get a clock buffer of their own on their leaf net,
# until none is more than port_early ps ahead of the mean on this estimate.
set port_early 30.0

functional_mode
# Registers reached from an input, or reaching an output, through logic
proc port_registers {} {
  set found [dict create]
  set visited [dict create]
  set front {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    # The scan enable is held in the functional mode
    if {[$bterm getName] eq "scan_en"} continue
    lappend front [list [$bterm getIoType] $net]
  }
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item direction net
      if {[dict exists $visited $direction,[$net getName]]} continue
      dict set visited $direction,[$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
        set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
        if {!$forward && !$backward} continue
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
          if {($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal])} {
            lappend next [list $direction $other_net]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

functional_mode
set port_insts [dict create]
foreach name [port_registers] {
  dict set port_insts $name 1
}
set port_clock_pins {}
set port_clock_iterms [dict create]
foreach name [dict keys $port_insts] {
  set inst [$block findInst $name]
  set pin [get_pins "$name/CLK"]
  lappend port_clock_pins $pin
  dict set port_clock_iterms [get_full_name $pin] [$inst findITerm CLK]
}
both_modes
puts "port registers: [llength $port_clock_pins]"

set port_index 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set port_mean [mean_arrival $port_clock_pins]
  set early_by_net [dict create]
  set spread_min 1e9
  set spread_max -1e9
  foreach pin $port_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    set spread_min [expr {min($spread_min, $arrival - $port_mean)}]
    set spread_max [expr {max($spread_max, $arrival - $port_mean)}]
    if {$arrival < $port_mean - $port_early} {
      set iterm [dict get $port_clock_iterms [get_full_name $pin]]
      dict lappend early_by_net [[$iterm getNet] getName] $pin
    }
  }
  puts [format "port registers, round %d: mean %.1f ps, %.1f to %+.1f ps from it, %d leaf nets with early ones" \
    $round $port_mean $spread_min $spread_max [dict size $early_by_net]]
  set ranked {}
  foreach pin $port_clock_pins { lappend ranked [list [expr {[get_property $pin arrival_max_rise] - $port_mean}] [get_full_name $pin] [[[dict get $port_clock_iterms [get_full_name $pin]] getNet] getName]] }
  set ranked [lsort -real -index 0 $ranked]
  foreach r [lrange $ranked 0 4] { puts "  early $r" }
  foreach r [lrange $ranked end-4 end] { puts "  late $r" }
  if {[dict size $early_by_net] == 0 || !([info exists ::env(INSERT)] && $::env(INSERT) eq "1")} break
  dict for {net_name pins} $early_by_net {
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
      set iterm [dict get $port_clock_iterms [get_full_name $pin]]
      lassign [pin_center $iterm] x y
      set xs [expr {$xs + double($x) / $dbu}]
      set ys [expr {$ys + double($y) / $dbu}]
    }
    set count [llength $pins]
    insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $clock_buffer \
      -location [list [expr {$xs / $count}] [expr {$ys / $count}]] \
      -buffer_name clkbuf_port_$port_index -net_name clknet_port_$port_index
    incr port_index
  }
}
puts "port register clock buffers: $port_index"

