# ==========================================================================
# eco_budget.tcl : endpoints and nets that the ECO targets touch
# ==========================================================================

source flow/common.tcl

# The ECO revision raises the hold uncertainty from 5 to 10 ps, so every
# endpoint with less than 5 ps of hold slack under the base SDC would miss.
set hold_margin     5.0
set eco_slew_limit  100.0
set eco_change_pct  4.0

set database $build_dir/final.odb
if {[info exists ::env(ECO_DB)] && $::env(ECO_DB) ne ""} {
  set database $::env(ECO_DB)
}

set report_dir $build_dir/eco_budget
set corners    {slow fast}
set modes      {func shift}

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

# One session for each corner and mode, with only that corner loaded.
# Without ECO_CORNER this session starts them and adds up their lists.
if {![info exists ::env(ECO_CORNER)]} {
  if {![file exists $database]} {
    puts "eco_budget: FAIL, no database $database"
    exit 1
  }
  file mkdir $report_dir
  set threads 4
  if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads $::env(THREADS)
  }

  set broken {}
  foreach corner $corners {
    foreach mode $modes {
      set log $report_dir/${corner}_$mode.log
      file delete -force $report_dir/hold_${corner}_$mode.txt $report_dir/slew_${corner}_$mode.txt
      set ::env(ECO_CORNER) $corner
      set ::env(ECO_MODE) $mode
      if {[catch {exec openroad -exit -no_init -threads $threads [info script] > $log 2>@1}]} {
        lappend broken "$corner $mode"
      }
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[string match "eco_budget $corner $mode:*" $line]} {
          puts $line
        }
      }
      close $channel
    }
  }
  unset ::env(ECO_CORNER) ::env(ECO_MODE)
  if {[llength $broken]} {
    puts "eco_budget: FAIL, no result from [join $broken {, }] (logs in $report_dir)"
    exit 1
  }

  # Lists of each session
  proc read_list {path} {
    if {![file exists $path]} {
      puts "eco_budget: FAIL, missing $path"
      exit 1
    }
    set channel [open $path]
    set names [dict create]
    set ::worst ""
    while {[gets $channel line] >= 0} {
      lassign $line name figure kind
      dict set names $name $kind
      if {$::worst eq "" || $figure < $::worst} {
        set ::worst $figure
      }
    }
    close $channel
    return $names
  }

  set hold_all [dict create]
  foreach corner $corners {
    set hold_corner [dict create]
    foreach mode $modes {
      set names [read_list $report_dir/hold_${corner}_$mode.txt]
      puts [format "eco_budget: hold slack under %.0f ps at %-4s %-5s %6d endpoints, worst %s ps" \
        $hold_margin $corner $mode [dict size $names] [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
      set hold_corner [dict merge $hold_corner $names]
    }
    puts [format "eco_budget: hold slack under %.0f ps at %-4s both  %6d endpoints" \
      $hold_margin $corner [dict size $hold_corner]]
    set hold_all [dict merge $hold_all $hold_corner]
  }
  set by_kind [dict create]
  dict for {name kind} $hold_all {
    dict incr by_kind $kind
  }
  puts [format "eco_budget: hold endpoints in all, %d (%s)" [dict size $hold_all] \
    [join [lmap kind [lsort [dict keys $by_kind]] {format "%s %d" $kind [dict get $by_kind $kind]}] {, }]]

  set slew_all [dict create]
  foreach mode $modes {
    set names [read_list $report_dir/slew_slow_$mode.txt]
    puts [format "eco_budget: data nets over %.0f ps at slow %-5s %6d nets" $eco_slew_limit $mode [dict size $names]]
    set slew_all [dict merge $slew_all $names]
  }
  puts [format "eco_budget: data nets over %.0f ps at slow in all, %d" $eco_slew_limit [dict size $slew_all]]

  # Denominator of the instance limit
  read_db $database
  set instances 0
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      incr physical
    } else {
      incr instances
    }
  }
  set allowed [expr {int($instances * $eco_change_pct / 100.0)}]
  set touched [expr {[dict size $hold_all] + [dict size $slew_all]}]
  puts [format "eco_budget: %d instances of the base (%d fill, decap and tap cells left out)" $instances $physical]
  puts [format "eco_budget: %d endpoints and nets to repair, %.1f%% of the instances at one change each, limit %.0f%% (%d)" \
    $touched [expr {100.0 * $touched / $instances}] $eco_change_pct $allowed]
  exit 0
}

# --------------------------------------------------------------------------
# Design, corner and mode
# --------------------------------------------------------------------------

set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)
set label  "eco_budget $corner $mode"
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

proc load_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# Parasitics are loaded again after the SDC, because port loads that are
# set after them are timed wrongly until then.
load_parasitics
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
load_parasitics
puts "$label: database $database, parasitics [expr {$spef eq "" ? "estimated from placement" : "SPEF $spef"}]"
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation
  puts "$label: [join [split [string trim [sta::redirect_string_end]] \n] { }]"
}

# --------------------------------------------------------------------------
# Hold endpoints
# --------------------------------------------------------------------------

proc endpoint_kind {path_end} {
  if {[$path_end is_output_delay]} {
    return port
  }
  set pin [$path_end pin]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $::macro_names} {
    return macro
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan
  }
  return register
}

file mkdir $report_dir
set hold_ends [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [$path_end pin]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $hold_ends $name] || $slack < [lindex [dict get $hold_ends $name] 0]} {
    dict set hold_ends $name [list $slack [endpoint_kind $path_end]]
  }
}
set channel [open $report_dir/hold_${corner}_$mode.txt w]
dict for {name entry} $hold_ends {
  puts $channel [list $name {*}$entry]
}
close $channel
puts "$label: [dict size $hold_ends] endpoints with hold slack under $hold_margin ps"

# --------------------------------------------------------------------------
# Data net slew
# --------------------------------------------------------------------------

if {$corner eq "slow"} {
  # Clock nets keep their own 80 ps limit and are left out. They are
  # traced from clk through buffers, inverters and clock gates.
  set block [ord::get_db_block]
  set clock_nets [dict create]
  set pending [list [get_nets [[[$block findBTerm clk] getNet] getName]]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [get_full_name $net]]} continue
    dict set clock_nets [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] ||
          ([get_property $cell is_clock_gate] && [get_property $pin lib_pin_name] eq "CLK")} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ni {"" NULL}} {
            lappend pending $next
          }
        }
      }
    }
  }

  # A port's net carries the port's name
  set slews {}
  foreach pin [get_pins */*] {
    lappend slews [get_property $pin slew_max] [get_nets -quiet -of_objects $pin]
  }
  foreach port [get_ports *] {
    lappend slews [get_property $port slew_max] [sta::find_net [get_full_name $port]]
  }

  set slow_nets [dict create]
  foreach {slew net} $slews {
    if {![string is double -strict $slew] || $slew <= $eco_slew_limit || $net in {"" NULL}} continue
    set net_name [get_full_name $net]
    if {[dict exists $clock_nets $net_name]} continue
    if {![dict exists $slow_nets $net_name] || $slew > [dict get $slow_nets $net_name]} {
      dict set slow_nets $net_name $slew
    }
  }
  set channel [open $report_dir/slew_${corner}_$mode.txt w]
  dict for {name slew} $slow_nets {
    puts $channel [list $name [format %.1f $slew] net]
  }
  close $channel
  puts "$label: [dict size $slow_nets] data nets over $eco_slew_limit ps ([dict size $clock_nets] clock nets left out)"
}
