# ==========================================================================
# scan_enable_timing.tcl : timing of the paths from scan_en on a final layout
# ==========================================================================

# Usage: SCAN_SDC="FILE..." [BUILD_DIR=build/ipu] openroad -exit -no_init \
#          scripts/scan_enable_timing.tcl
#
# Reads BUILD_DIR/final.odb with the SPEF of the views at SS and FF, then
# the SDC files named in SCAN_SDC in their order (a mode's sign-off set),
# and prints for the paths that start at the port scan_en: the worst setup
# slack at SS, the worst hold slack at FF and at SS, each with its endpoint,
# the pins that the enable's tree reaches by kind, and its delay from the
# port to those pins (min at FF, max at SS).
# With scan_en held by case analysis no path starts at the port, and the
# script prints "no path" for each check. The figures are for the run
# records; the sign-off run is the judge.

source [file join [file dirname [info script]] .. flow common.tcl]

if {![info exists ::env(SCAN_SDC)] || [llength $::env(SCAN_SDC)] == 0} {
  error "scan_enable_timing.tcl: SCAN_SDC names no constraint file"
}
foreach sdc $::env(SCAN_SDC) {
  if {![file readable $sdc]} {
    error "scan_enable_timing.tcl: $sdc is not readable"
  }
}
foreach file [list $build_dir/final.odb $build_dir/views/${design_name}_ss.spef $build_dir/views/${design_name}_ff.spef] {
  if {![file readable $file]} {
    error "scan_enable_timing.tcl: $file is not readable"
  }
}

read_db $build_dir/final.odb
read_libs {slow fast}
read_spef -corner slow $build_dir/views/${design_name}_ss.spef
read_spef -corner fast $build_dir/views/${design_name}_ff.spef
set ::clock_tree_built 1
foreach sdc $::env(SCAN_SDC) {
  read_sdc $sdc
}

puts "scan_en timing: $build_dir/final.odb, constraints $::env(SCAN_SDC)"

# --------------------------------------------------------------------------
# Worst paths from the port
# --------------------------------------------------------------------------

proc worst_path {delay corner} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end endpoint]]
}

set timed 0
foreach {label delay corner} {{setup at SS} max slow {hold at FF} min fast {hold at SS} min slow} {
  set worst [worst_path $delay $corner]
  if {[llength $worst] == 0} {
    puts "scan_en $label: no path"
    continue
  }
  set timed 1
  lassign $worst slack endpoint
  puts [format "scan_en %s: worst slack %.2f ps at %s" $label $slack $endpoint]
}

# --------------------------------------------------------------------------
# Pins of the enable's tree and their delay
# --------------------------------------------------------------------------

# The enable's tree is its buffers and inverters from the port; every other
# input that it reaches is one of its pins
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set endpoints {}
set kinds [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $cell_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^SDF} $cell_name]} {
      set kind "scan flop $pin_name"
    } elseif {[regexp {^ICG} $cell_name]} {
      set kind "clock gate $pin_name"
    } else {
      set kind "$cell_name $pin_name"
    }
    dict incr kinds $kind
    lappend endpoints [get_pins "[$inst getName]/$pin_name"]
  }
}
if {[dict size $kinds] == 0} {
  error "scan_enable_timing.tcl: scan_en reaches no pin"
}
dict for {kind count} $kinds {
  puts "scan_en reaches: $count $kind pins"
}

# The delay is counted from the port's own arrival, which holds the input
# delay of the mode
set port_pin [sta::find_pin scan_en]

proc pin_arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    # A pin held by case analysis reads an infinite arrival
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  tcl::mathfunc::$side {*}$values
}

# Under case analysis the port keeps its input delay, but no pin of the
# tree has an arrival
set start_min [pin_arrival $port_pin min]
set start_max [pin_arrival $port_pin max]
set low ""
set high ""
set untimed 0
foreach pin $endpoints {
  set early [pin_arrival $pin min]
  set late [pin_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    incr untimed
    continue
  }
  set low [expr {$low eq "" ? $early : min($low, $early)}]
  set high [expr {$high eq "" ? $late : max($high, $late)}]
}
if {$low eq "" || $start_min eq "" || $start_max eq ""} {
  if {$timed} {
    error "scan_enable_timing.tcl: paths start at scan_en, but its tree has no arrivals"
  }
  puts "scan_en delay: no arrival at the pins of the tree (the enable is held by case analysis)"
} else {
  puts [format "scan_en delay from the port: %.1f ps min (FF) to %.1f ps max (SS) over %d pins, %d without an arrival" \
    [expr {$low - $start_min}] [expr {$high - $start_max}] \
    [expr {[llength $endpoints] - $untimed}] $untimed]

  report_checks -from [get_ports scan_en] -path_delay max -corner slow -format full_clock_expanded
  report_checks -from [get_ports scan_en] -path_delay min -corner fast -format full_clock_expanded
}
