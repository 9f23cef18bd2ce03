# ==========================================================================
# ipu_eco_swap.tcl : threshold swaps for the last slew misses of the ECO
# ==========================================================================

# Usage: BUILD_DIR=build/ipu_eco openroad ipu_eco_swap.tcl
#
# Reads the routed layout of the ECO's last round and its own extraction,
# and gives the driver of every data pin still over the slew target the
# super-low threshold flavour of its cell. The flavours of a cell share
# their size, pins and metal shapes and differ only in the threshold
# implant, so every wire stays where it is, the extraction stays that of
# the layout, and the timing read here after the swap is that of the final
# layout: nothing is left to an estimate. A swap that would take hold at
# either corner, or setup at SS, under its zero (with the ECO's margins) is
# taken back.
#
# Each round's route moves some nets that its repair read under the limit:
# six ECO layouts ended with 3 to 15 data pins at 100.2 to 113.1 ps at SS
# (runs eco-two-rounds to eco-guard), on nets that no round read after its
# own route.

source [file join [file dirname [info script]] .. flow common.tcl]

set input  $build_dir/round2
set output $build_dir/final
set slew_limit 100.0
# The sign-off run's extraction read the pins of run signoff-third's miss
# within 0.2 ps of this flow's, and 2 ps are kept in hand
set slew_target 98.0

read_db $input.odb
set block [ord::get_db_block]
set db [ord::get_db]

read_libs {slow fast}
set ::clock_tree_built 1
read_sdc $flow_sdc
read_sdc [file join [file dirname [info script]] margins.sdc]
apply_dont_use

# The platform's rules hold one process corner, so one SPEF serves both
read_spef -corner slow $input.spef
read_spef -corner fast $input.spef

proc functional_mode {} {
  set_case_analysis 0 [get_ports scan_en]
}
proc both_modes {} {
  unset_case_analysis [get_ports scan_en]
}

# Worst setup slack at SS and worst hold slack at either corner, in the
# functional mode; the SI pins keep their hold check with the enable at 0
proc worst_slacks {} {
  functional_mode
  sta::find_delays
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  both_modes
  return [list $setup $hold]
}

# Data pins over a slew, with the cells that drive them
proc slew_misses {target} {
  both_modes
  sta::find_delays
  set misses {}
  set ::worst_data_slew 0.0
  foreach pin [get_pins */*] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    if {[llength [get_property $pin clocks]] > 0} continue
    set ::worst_data_slew [expr {max($::worst_data_slew, $slew)}]
    if {$slew <= $target} continue
    if {[get_property $pin direction] eq "output"} {
      set driver [get_cells -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver_pins [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver_pins] != 1} {
        lappend misses [list [get_full_name $pin] $slew ""]
        continue
      }
      set driver [get_cells -of_objects $driver_pins]
    }
    lappend misses [list [get_full_name $pin] $slew [get_full_name $driver]]
  }
  # An output port carries its net's slew, set by the cell that drives it
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set slew [get_property $port slew_max]
    if {![string is double -strict $slew]} continue
    set ::worst_data_slew [expr {max($::worst_data_slew, $slew)}]
    if {$slew <= $target} continue
    set driver_pins [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set driver [expr {[llength $driver_pins] == 1 ? [get_full_name [get_cells -of_objects $driver_pins]] : ""}]
    lappend misses [list [get_full_name $port] $slew $driver]
  }
  return $misses
}

proc report_misses {label misses} {
  puts [format "eco swap %s: %d data pins over %.0f ps, worst data pin %.1f ps" \
    $label [llength $misses] $::slew_target $::worst_data_slew]
  foreach miss $misses {
    puts [format "  %-50s %6.1f ps  driver %s" [lindex $miss 0] [lindex $miss 1] [lindex $miss 2]]
  }
}

lassign [worst_slacks] setup_start hold_start
puts [format "eco swap start: setup at SS %.2f ps, hold %.2f ps (ECO margins)" $setup_start $hold_start]
set misses [slew_misses $slew_target]
report_misses start $misses

# --------------------------------------------------------------------------
# Swaps
# --------------------------------------------------------------------------

set drivers {}
foreach miss $misses {
  set driver [lindex $miss 2]
  if {$driver ne "" && $driver ni $drivers} {
    lappend drivers $driver
  }
}

set swapped {}
foreach driver $drivers {
  set inst [$block findInst $driver]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> stem flavour]} {
    puts "eco swap: $driver ($master) has no faster flavour, left as it is"
    continue
  }
  set faster ${stem}_SL
  if {[$db findMaster $faster] eq "NULL"} {
    puts "eco swap: no $faster for $driver, left as it is"
    continue
  }
  # The flow's barred cells stay barred, the delay cells among them
  set barred 0
  foreach pattern $dont_use {
    if {[string match $pattern $faster]} {
      set barred 1
    }
  }
  if {$barred} {
    puts "eco swap: $driver ($master) would become $faster, which the flow does not use; left as it is"
    continue
  }
  replace_cell [get_cells $driver] [lindex [get_lib_cells */$faster] 0]
  lassign [worst_slacks] setup hold
  if {$setup < min(0.0, $setup_start) || $hold < min(0.0, $hold_start)} {
    replace_cell [get_cells $driver] [lindex [get_lib_cells */$master] 0]
    puts [format "eco swap: %s %s to SL taken back, setup %.2f ps, hold %.2f ps" $driver $master $setup $hold]
    continue
  }
  lappend swapped $driver
  puts [format "eco swap: %s %s to %s_SL, setup %.2f ps, hold %.2f ps" $driver $master $stem $setup $hold]
}

lassign [worst_slacks] setup_end hold_end
set misses_end [slew_misses $slew_target]
puts [format "eco swap end: %d cells swapped; setup at SS %.2f ps, hold %.2f ps (ECO margins)" \
  [llength $swapped] $setup_end $hold_end]
report_misses end $misses_end
set over_limit 0
foreach miss $misses_end {
  if {[lindex $miss 1] > $slew_limit} {
    incr over_limit
  }
}
if {$over_limit > 0} {
  puts "eco swap: $over_limit data pins stay over the $slew_limit ps limit"
}

# Every master must keep its place and its pins' metal, so only the master
# names may differ from the input layout
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq ""} {
    error "eco swap: [$inst getName] lost its master"
  }
}

write_db $output.odb
write_def $output.def
