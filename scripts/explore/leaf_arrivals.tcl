# ==========================================================================
# leaf_arrivals.tcl : clock arrival and spread of every leaf net
# ==========================================================================

# An exploration, not a check. Reads a database with SPEF (SPEF=...), with
# global-route parasitics (GRT=1) or with placement parasitics, at SS or at
# the corner named by CORNER (slow, fast, typical), and prints for each clock net that drives
# register clock pins its driver, sink count, mean, earliest and latest
# arrival, the span of its sinks and whether a clock gate lies above it; then
# the leaves sorted by mean arrival, the latest and earliest first.
#
# Usage: DB=final.odb [SPEF=ipu_ss.spef | GRT=1] [CORNER=fast] openroad -exit -no_init scripts/explore/leaf_arrivals.tcl

source flow/common.tcl
read_db $::env(DB)
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
read_libs [list $corner]
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GRT)]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc gated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} { return 1 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
}

set rows {}
set total 0.0
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set arrivals {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    lappend arrivals $arrival
    set total [expr {$total + $arrival}]
    incr count
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $arrivals] == 0} continue
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  lappend rows [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] $span [gated $net] [$net getName] $driver_name]
}
puts [format "register mean %.1f ps over %d clock pins, %d leaf nets" [expr {$total / $count}] $count [llength $rows]]
set rows [lsort -real -index 0 -decreasing $rows]
puts "latest leaves: mean min max sinks span(um) gated net"
foreach row [lrange $rows 0 24] {
  lassign $row mean min max sinks span gated name driver
  puts [format "  %6.1f %6.1f %6.1f %4d %6.1f %d %s" $mean $min $max $sinks $span $gated $name]
}
puts "earliest leaves:"
foreach row [lrange $rows end-24 end] {
  lassign $row mean min max sinks span gated name driver
  puts [format "  %6.1f %6.1f %6.1f %4d %6.1f %d %s" $mean $min $max $sinks $span $gated $name]
}
# Histogram of leaf means in 10 ps bins
set bins [dict create]
foreach row $rows {
  set bin [expr {int([lindex $row 0] / 10) * 10}]
  dict incr bins $bin [lindex $row 3]
}
puts "clock pins by leaf mean (10 ps bins):"
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  %4d %5d" $bin [dict get $bins $bin]]
}
set spread 0
foreach row $rows {
  if {[lindex $row 4] > 30.0} { incr spread }
}
puts "leaf nets with sinks spread over 30 um: $spread"
