# ==========================================================================
# clock_tree_report.tcl : clock slew, skew and insertion by corner
# ==========================================================================

source flow/common.tcl

set slew_limit 80.0
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT)
}

set database $build_dir/final.odb
if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
  set database $::env(CLOCK_DB)
}

set report_dir $build_dir/clock_tree
set corners    {slow typical fast}
set modes      {func shift}

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

# Each corner and mode is measured in a session of its own, with only that
# corner's libraries loaded. Without CLOCK_CORNER this session starts one
# for each and collects their results.
if {![info exists ::env(CLOCK_CORNER)]} {
  if {![file exists $database]} {
    puts "clock_tree: FAIL, no database $database"
    exit 1
  }
  file mkdir $report_dir
  set threads 4
  if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads $::env(THREADS)
  }

  set rows {}
  set failed {}
  set worst 0.0
  set worst_at ""
  foreach corner $corners {
    foreach mode $modes {
      set log $report_dir/${corner}_$mode.log
      set ::env(CLOCK_CORNER) $corner
      set ::env(CLOCK_MODE) $mode
      set status [catch {exec openroad -exit -no_init -threads $threads [info script] > $log 2>@1}]
      set channel [open $log]
      set lines [split [read $channel] \n]
      close $channel
      set row [lsearch -inline -glob $lines "clock_tree row: *"]
      set verdict [lsearch -inline -regexp $lines "^clock_tree $corner $mode: (PASS|FAIL)"]
      foreach line [lsearch -all -inline -glob $lines "clock_tree $corner $mode:*"] {
        puts $line
      }
      if {$status || $row eq "" || ![string match "*: PASS" $verdict]} {
        lappend failed "$corner $mode"
        if {$row eq ""} {
          set row [format "clock_tree row: %-8s %-6s %s" $corner $mode "no result, log in $log"]
        }
      }
      set row [regsub {^clock_tree row: } $row {}]
      lappend rows $row
      set slew [lindex $row 3]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set worst_at "$corner $mode"
      }
    }
  }
  unset ::env(CLOCK_CORNER) ::env(CLOCK_MODE)

  puts ""
  puts [format "%-8s %-6s %6s %9s %6s %9s %9s %23s" corner mode pins "worst ps" over \
    "skew reg" "skew mac" "insertion min/mean/max"]
  foreach row $rows {
    puts $row
  }
  puts ""
  if {[llength $failed]} {
    puts "clock_tree: FAIL in [join $failed {, }], worst $worst ps at $worst_at, limit $slew_limit ps"
    exit 1
  }
  puts "clock_tree: pass, worst $worst ps at $worst_at, limit $slew_limit ps"
  exit 0
}

# --------------------------------------------------------------------------
# Design, corner and mode
# --------------------------------------------------------------------------

set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set label  "clock_tree $corner $mode"
if {$corner ni $corners || $mode ni $modes} {
  puts "$label: FAIL, unknown corner or mode"
  exit 1
}
set tag [dict get $corner_tags $corner]

set spef ""
if {[info exists ::env(SPEF_$tag)] && $::env(SPEF_$tag) ne ""} {
  set spef $::env(SPEF_$tag)
  if {![file exists $spef]} {
    puts "$label: FAIL, no SPEF $spef"
    exit 1
  }
}

read_db $database
read_libs [list $corner]
source $rc_script

# The routed layout is timed on the corner's SPEF. The tree database is not
# routed, so its wires are estimated, clock wires on M5 as in the flow.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
puts "$label: database $database, parasitics $parasitics"

# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

# The network is traced from the clk port through buffers, inverters and
# the clock pins of clock gates. Every pin on a traced net is measured.
proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin direction] ne "input"} {
    return driver
  }
  if {[get_property $cell ref_name] in $::macro_names} {
    return macro
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return other
}

set block [ord::get_db_block]
set root_term [$block findBTerm clk]
if {$root_term eq "NULL" || [$root_term getNet] eq "NULL"} {
  puts "$label: FAIL, no clk port or no net on it"
  exit 1
}

set pins {}
set kinds [dict create driver 0 buffer 0 gate 0 register 0 macro 0 other 0]
set seen [dict create]
set pending [list [get_nets [[$root_term getNet] getName]]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1
  foreach pin [get_pins -of_objects $net] {
    set kind [pin_kind $pin]
    dict incr kinds $kind
    lappend pins [list $pin $kind]
    if {$kind eq "buffer" || ($kind eq "gate" && [get_property $pin lib_pin_name] eq "CLK")} {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend pending $next
        }
      }
    }
  }
}

# A SPEF that leaves out a clock net would make its slews look ideal
set unannotated {}
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set drivers [lmap line [split [sta::redirect_string_end] \n] {
    if {![string match " *" $line]} continue
    string trim $line
  }]
  foreach entry $pins {
    lassign $entry pin kind
    if {$kind eq "driver" && [get_full_name $pin] in $drivers} {
      lappend unannotated [get_full_name $pin]
    }
  }
  if {"clk" in $drivers} {
    lappend unannotated clk
  }
  puts "$label: [llength $unannotated] clock nets without parasitics in the SPEF"
}

# --------------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------------

proc is_number {value} {
  expr {[string is double -strict $value] && $value > -1e20 && $value < 1e20}
}

set measured {}
set missing {}
lappend pins [list [get_ports clk] port]
foreach entry $pins {
  lassign $entry pin kind
  set slew [get_property $pin slew_max]
  if {![is_number $slew] || $slew <= 0.0} {
    lappend missing [get_full_name $pin]
    continue
  }
  lappend measured [list $slew [get_full_name $pin] $kind]
}
set measured [lsort -real -decreasing -index 0 $measured]
set over 0
foreach entry $measured {
  if {[lindex $entry 0] > $slew_limit} {
    incr over
  }
}

puts [format "$label: %d pins on %d nets (%s)" [llength $pins] [dict size $seen] \
  [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]]
puts "$label: worst slews"
foreach entry [lrange $measured 0 9] {
  lassign $entry slew name kind
  puts [format "$label:   %7.1f ps  %-8s %s" $slew $kind $name]
}
puts [format "$label: %d pins over %.0f ps, %d pins without a slew" $over $slew_limit [llength $missing]]
foreach name [lrange $missing 0 9] {
  puts "$label:   no slew at $name"
}

# --------------------------------------------------------------------------
# Skew and insertion delay
# --------------------------------------------------------------------------

# Arrival is the late arrival of the rising edge at each register and
# macro clock pin. OpenSTA passes no edge through a clock gate whose SE is
# held at 1, which leaves the gated registers of shift mode without one.
# The arrivals are therefore read with scan_en free. It reaches the tree
# only at those SE pins, so the arrivals are those of shift mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set arrivals [dict create register {} macro {}]
set untimed 0
foreach entry $pins {
  lassign $entry pin kind
  if {$kind ni {register macro}} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[is_number $arrival]} {
    dict lappend arrivals $kind $arrival
  } else {
    incr untimed
  }
}

proc spread {values} {
  if {![llength $values]} {
    return "-"
  }
  format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set sinks [concat [dict get $arrivals register] [dict get $arrivals macro]]
set insertion "-"
if {[llength $sinks]} {
  set insertion [format "%.1f / %.1f / %.1f" [tcl::mathfunc::min {*}$sinks] \
    [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}] [tcl::mathfunc::max {*}$sinks]]
}
puts [format "$label: skew %s ps over %d register clock pins, %s ps over %d macro clock pins, %s ps over both" \
  [spread [dict get $arrivals register]] [llength [dict get $arrivals register]] \
  [spread [dict get $arrivals macro]] [llength [dict get $arrivals macro]] [spread $sinks]]
puts "$label: insertion delay min / mean / max $insertion ps"
# The macros' offset from the registers' mean arrival, negative where the
# macro is clocked first, sets the hold margin of the macros' inputs
if {[llength [dict get $arrivals register]] && [llength [dict get $arrivals macro]]} {
  set register_mean [expr {[tcl::mathop::+ {*}[dict get $arrivals register]] / [llength [dict get $arrivals register]]}]
  puts [format "$label: macro clock pins %+.1f to %+.1f ps from the registers' mean arrival %.1f ps" \
    [expr {[tcl::mathfunc::min {*}[dict get $arrivals macro]] - $register_mean}] \
    [expr {[tcl::mathfunc::max {*}[dict get $arrivals macro]] - $register_mean}] $register_mean]
}
if {$untimed} {
  puts "$label: $untimed register or macro clock pins have no clock arrival"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set faults {}
if {[dict get $kinds register] + [dict get $kinds macro] == 0} {
  lappend faults "no register or macro clock pin found"
}
if {$over} {
  lappend faults "$over pins over $slew_limit ps"
}
if {[llength $missing]} {
  lappend faults "[llength $missing] pins without a slew"
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] clock nets without parasitics"
}
if {$untimed} {
  lappend faults "$untimed clock pins without an arrival"
}

set worst "-"
if {[llength $measured]} {
  set worst [format %.1f [lindex $measured 0 0]]
}
puts [format "clock_tree row: %-8s %-6s %6d %9s %6d %9s %9s %23s" $corner $mode [llength $pins] $worst $over \
  [spread [dict get $arrivals register]] [spread [dict get $arrivals macro]] $insertion]

if {[llength $faults]} {
  puts "$label: FAIL, [join $faults {, }]"
  exit 1
}
puts "$label: PASS"
