# ==========================================================================
# ipu_eco.tcl : hold and transition ECO on the final layout
# ==========================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set base_dir build/ipu
if {[info exists ::env(ECO_BASE_DIR)] && $::env(ECO_BASE_DIR) ne ""} {
  set base_dir $::env(ECO_BASE_DIR)
}
if {[file normalize $build_dir] eq [file normalize $base_dir]} {
  error "ipu_eco.tcl: BUILD_DIR must name the ECO's own folder, not the base's $base_dir"
}

# ECO_STOP=before_route ends the run ahead of detailed routing
set stop ""
if {[info exists ::env(ECO_STOP)]} {
  set stop $::env(ECO_STOP)
}
if {$stop ni {"" before_route}} {
  error "ipu_eco.tcl: unknown ECO_STOP $stop"
}

# The repair runs twice. Round 1 starts from the base's final layout and
# its extracted parasitics, and times the nets that it adds on placement
# estimates; routed, those read up to 10 ps less hold and up to 13 ps more
# slew than the estimate (run eco-route: hold -5.1 ps at FF on 7 endpoints
# that the repair read at +5.0 ps, 41 data pins over 100 ps). Round 2 starts
# from round 1's routed layout and its own extracted parasitics, and repairs
# what is left. Round 2's routed layout is extracted in turn, and
# eco/ipu_eco_swap.tcl gives the last data pins over the slew target a
# faster threshold flavour of their driver, which keeps every wire.
set round 1
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} {
  set round $::env(ECO_ROUND)
}
if {$round eq "1"} {
  set input_db   $base_dir/final.odb
  set spef_slow  $base_dir/views/${design_name}_ss.spef
  set spef_fast  $base_dir/views/${design_name}_ff.spef
  set output     $build_dir/round1
} elseif {$round eq "2"} {
  set input_db   $build_dir/round1.odb
  set spef_slow  $build_dir/round1.spef
  set spef_fast  $build_dir/round1.spef
  set output     $build_dir/round2
} else {
  error "ipu_eco.tcl: unknown ECO_ROUND $round"
}

file mkdir $build_dir/reports

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

read_db $input_db
set block [ord::get_db_block]

# The change limit counts the base's cells; round 2 reads that count and
# round 1's changes from round 1's record
set change_limit_pct 4.0
set counts_file $build_dir/round1_changes.txt
if {$round eq "1"} {
  set base_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      incr base_cells
    }
  }
  set earlier_changes 0
} else {
  set channel [open $counts_file]
  lassign [read $channel] base_cells earlier_changes
  close $channel
  if {![string is integer -strict $base_cells] || ![string is integer -strict $earlier_changes]} {
    error "ipu_eco.tcl: no cell counts in $counts_file"
  }
}
set change_limit [expr {int($base_cells * $change_limit_pct / 100.0)}]
puts "eco round $round: layout $input_db, base $base_cells standard cells without fill, taps and macros,\
  change limit [format %.0f $change_limit_pct]% ($change_limit cells), $earlier_changes changed in round 1"

read_libs {slow fast}
set ::clock_tree_built 1
read_sdc $flow_sdc
read_sdc [file join [file dirname [info script]] margins.sdc]
source $rc_script
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

proc functional_mode {} {
  set_case_analysis 0 [get_ports scan_en]
}
proc both_modes {} {
  unset_case_analysis [get_ports scan_en]
}

# The platform's rules hold one process corner, so the base's SPEF files
# are equal, and each corner reads its own. Placement estimates come first,
# so that the nets that the repair changes or adds get wire parasitics of
# their own (without them the repair takes new nets for zero wire); the
# SPEF then replaces the estimates of every routed net.
# Fill would leave the repair no free site. It goes before the parasitics:
# removed after them, the slew repair stopped with EST-0104 (inconsistent
# parasitics state, run eco-first).
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# --------------------------------------------------------------------------
# Timing summaries
# --------------------------------------------------------------------------

# Hold in the functional mode at each corner, and data slew with the scan
# enable free, which covers both modes. Clock pins keep their 80 ps limit
# and are counted apart.
set eco_slew_limit 100.0

proc timing_summary {label} {
  functional_mode
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }
  set worst "-"
  set total 0.0
  if {[dict size $ends]} {
    set worst [format %.2f [tcl::mathfunc::min {*}[dict values $ends]]]
    set total [tcl::mathop::+ {*}[dict values $ends]]
  }
  puts [format "eco %s: setup at slow %5d endpoints under 0 ps, worst %s ps, %.1f ps in all" \
    $label [dict size $ends] $worst $total]

  foreach corner {slow fast} {
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
    set worst "-"
    set total 0.0
    if {[dict size $ends]} {
      set worst [format %.2f [tcl::mathfunc::min {*}[dict values $ends]]]
      set total [tcl::mathop::+ {*}[dict values $ends]]
    }
    puts [format "eco %s: hold at %-4s %5d endpoints under 10 ps, worst %s ps, %.1f ps in all" \
      $label $corner [dict size $ends] $worst $total]
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min

  both_modes
  set data_nets [dict create]
  set data_pins 0
  set clock_pins 0
  set worst_data 0.0
  set worst_clock 0.0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slews {}
  foreach pin [get_pins */*] {
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net eq "" ? "" : [get_full_name $net]}]
    lappend slews [get_property $pin slew_max] [llength [get_property $pin clocks]] $net_name
  }
  # A port's net carries the port's name
  foreach port [get_ports *] {
    set name [get_full_name $port]
    lappend slews [get_property $port slew_max] [expr {$name in $clock_ports}] $name
  }
  foreach {slew is_clock net_name} $slews {
    if {![string is double -strict $slew]} continue
    if {$is_clock} {
      if {$slew > 80.0} {
        incr clock_pins
      }
      set worst_clock [expr {max($worst_clock, $slew)}]
    } else {
      if {$slew > $::eco_slew_limit} {
        incr data_pins
        if {$net_name ne ""} {
          dict set data_nets $net_name 1
        }
      }
      set worst_data [expr {max($worst_data, $slew)}]
    }
  }
  puts [format "eco %s: data slew over %.0f ps at %d pins on %d nets, worst %.1f ps" \
    $label $::eco_slew_limit $data_pins [dict size $data_nets] $worst_data]
  puts [format "eco %s: clock slew over 80 ps at %d pins, worst %.1f ps" $label $clock_pins $worst_clock]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

puts "=== round $round, layout $input_db, extracted parasitics, ECO margins"
timing_summary start

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Each instance's master and place before the repair, so that only the nets
# of new, resized or moved cells lose their wires
set before {}
set nets_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict lappend nets_before $name [$net getName]
    }
  }
}

# Slew in both modes, to the limit itself. A margin of 15% buffered 990
# nets for 38 over the limit, and on global-route parasitics the new
# repeaters cost the local table's reads 31 ps of setup (run eco-trial).
#
# Data pins that the repair leaves over the limit lie on routes that run
# two to three times their pins' distance, round banks and through crowded
# regions, which the repair's Steiner estimate does not see: 6 nets with
# 74 to 136 um of wire for 32 to 61 um between their pins (run eco-route).
# Each such net gets a repeater halfway between its driver and its loads
# over the limit, which then hang on the repeater.
set repeater_cell BUFx6f_ASAP7_75t_L
set repeaters 0

proc repair_slew {label} {
  global block eco_slew_limit repeater_cell repeaters
  both_modes
  repair_design -slew_margin 0

  # Read on input pins alone and without a full delay update, the pass
  # after hold and setup found no pin over the limit where the summary
  # that followed found 3 (run eco-two-rounds). Slews are therefore read
  # after an update, on every pin, and a driver over the limit takes all
  # its loads to the repeater. The target stays 2 ps under the limit for
  # the new nets, which are timed on placement estimates.
  sta::find_delays
  set over_pins [dict create]
  set over_drivers [dict create]
  foreach pin [get_pins */*] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $eco_slew_limit - 2.0} continue
    if {[llength [get_property $pin clocks]] > 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[get_property $pin direction] eq "input"} {
      dict lappend over_pins [get_full_name $net] $pin
    } else {
      dict set over_drivers [get_full_name $net] 1
    }
  }
  dict for {net_name unused} $over_drivers {
    dict set over_pins $net_name [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  dict for {net_name pins} $over_pins {
    set driver [[sta::sta_to_db_net [get_nets $net_name]] getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco: net $net_name over the slew limit has no cell driver, left as it is"
      continue
    }
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set load_x 0.0
    set load_y 0.0
    foreach pin $pins {
      set inst_box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set load_x [expr {$load_x + ([$inst_box xMin] + [$inst_box xMax]) / 2.0}]
      set load_y [expr {$load_y + ([$inst_box yMin] + [$inst_box yMax]) / 2.0}]
    }
    set load_x [expr {$load_x / [llength $pins]}]
    set load_y [expr {$load_y / [llength $pins]}]
    set location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]]
    while {[$block findInst eco_repeater_$repeaters] ne "NULL" || [$block findNet eco_repeater_net_$repeaters] ne "NULL"} {
      incr repeaters
    }
    insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $repeater_cell -location $location \
      -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
    puts [format "eco: repeater eco_repeater_%d at (%.1f, %.1f) for %d pins of %s" $repeaters {*}$location [llength $pins] $net_name]
    incr repeaters
  }
  puts "eco $label: [dict size $over_pins] nets over the slew limit after repair_design got a repeater"
}

repair_slew "slew before hold"

# Hold in the functional mode. The SI pins keep an unconditional hold check
# with the enable held at 0, so the shift paths are repaired as well. The
# repair times new nets without wires, and its margin of 5 ps took the
# endpoints at FF that miss on global-route parasitics from 99 (up to
# 4.6 ps) to 1 (run eco-trial).
functional_mode
unset_dont_use $delay_cells
# Round 2 times all but its own few new nets on their routes, so it keeps
# 3 ps in hand.
set hold_margin [expr {$round eq "1" ? 5 : 3}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3
set_dont_use $delay_cells

# New nets carry no wire parasitics until they are routed, so setup is
# repaired with a margin
# Pin swaps stay off: a swapped pin keeps the cell's master and place, so
# its nets would keep wires that end on the other pin.
repair_timing -setup -setup_margin 5 -skip_pin_swap

# Hold buffers load the nets that they tap, and put 3 data pins of round 2
# at 100.5 to 101.9 ps once routed (run eco-two-rounds), so slew is
# repaired once more after hold and setup
repair_slew "slew after hold and setup"

puts "=== after repair, extracted parasitics of the untouched nets"
timing_summary repair

# --------------------------------------------------------------------------
# Legalization of new and resized cells
# --------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict get $before $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# New and resized cells keep one site free on each side, so that they do not
# meet the via landings of routed neighbours on M1
set placed_again {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED SUGGESTED PLACED}} {
    lappend placed_again [$inst getName]
  }
}
set_placement_padding -instances [lmap name $placed_again {get_cells $name}] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# --------------------------------------------------------------------------
# Guard for the nets that the last round routes again
# --------------------------------------------------------------------------

# The last round judges slew on the wires that each net had before it, and
# the nets that it routes again come back longer: in run signoff-empty two
# nets that round 2 read at 97.9 ps or less, and routed again because new
# cells sat on their M1 and M2 shapes, stood at 104.2 and 113.1 ps once
# routed; a third round by hand moved 3 other pins from 97.9 ps or less to
# 105.7 ps (run eco-third-round). Nothing read them after the route. In
# the last round, every net that is to be routed again and has a load pin
# over 85 ps, 15% under the limit, gets a repeater for those pins before
# its wires are removed, and the nets to route again are then found anew
# for the repeaters, up to two times. On the round 1 layout of run
# signoff-third it added 6 repeaters (one on net17724, which had read
# 93.3 ps and came back at 104.7 ps without the guard) and the worst data
# pin at SS went from 104.7 to 101.7 ps (run eco-guard, a partial sign-off
# run): net15556, whose pins the round itself had changed, read 85 ps or
# less before the route and 101.7 ps after it.
set guard_round 2
set reroute_slew_target 85.0
set guard_pass 0

proc guard_rerouted_slew {touched_nets} {
  global block repeater_cell repeaters reroute_slew_target guard_pass
  both_modes
  sta::find_delays
  set over_pins [dict create]
  set rerouted_over 0
  foreach pin [get_pins */*] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $reroute_slew_target} continue
    if {[llength [get_property $pin clocks]] > 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {![dict exists $touched_nets [[sta::sta_to_db_net $net] getName]]} continue
    dict lappend over_pins [get_full_name $net] $pin
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set new_names {}
  dict for {net_name pins} $over_pins {
    set driver [[sta::sta_to_db_net [get_nets $net_name]] getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco guard: net $net_name to route again over $reroute_slew_target ps has no cell driver, left as it is"
      continue
    }
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set load_x 0.0
    set load_y 0.0
    foreach pin $pins {
      set inst_box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set load_x [expr {$load_x + ([$inst_box xMin] + [$inst_box xMax]) / 2.0}]
      set load_y [expr {$load_y + ([$inst_box yMin] + [$inst_box yMax]) / 2.0}]
    }
    set load_x [expr {$load_x / [llength $pins]}]
    set load_y [expr {$load_y / [llength $pins]}]
    set location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]]
    while {[$block findInst eco_repeater_$repeaters] ne "NULL" || [$block findNet eco_repeater_net_$repeaters] ne "NULL"} {
      incr repeaters
    }
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $repeater_cell -location $location \
      -buffer_name eco_repeater_$repeaters -net_name eco_repeater_net_$repeaters
    # The command may add a number to the name given, so the repeater is
    # found as the driver of its first load
    set load_iterm [sta::sta_to_db_pin [lindex $pins 0]]
    set repeater [[[$load_iterm getNet] getFirstOutput] getInst]
    if {[[$repeater getMaster] getName] ne $repeater_cell} {
      error "eco guard: the load [get_full_name [lindex $pins 0]] of $net_name is not driven by a new repeater"
    }
    puts [format "eco guard: repeater %s at (%.1f, %.1f) for %d pins of %s, worst %.1f ps" \
      [$repeater getName] {*}$location [llength $pins] $net_name $worst]
    lappend new_names [$repeater getName]
    incr repeaters
  }
  puts "eco guard pass $guard_pass: [dict size $over_pins] nets to route again with a pin over $reroute_slew_target ps,\
    [llength $new_names] repeaters"
  if {[llength $new_names] == 0} {
    return 0
  }

  # Only the new repeaters move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $new_names} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap name $new_names {get_cells $name}] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [llength $new_names]
}

# The changed cells and the nets to route again are found once, and again
# after each pass of the guard
while {1} {

# --------------------------------------------------------------------------
# Changed cells
# --------------------------------------------------------------------------

set touched {}
set changed_boxes {}
set new_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list $master [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lindex $was 0] ne $master} {
      incr resized_cells
    } else {
      incr moved_cells
    }
  } else {
    incr new_cells
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set removed_cells 0
dict for {name nets} $nets_before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed_cells
  foreach net_name $nets {
    dict set touched $net_name 1
  }
}
set changed_cells [expr {$new_cells + $resized_cells + $moved_cells}]
set pin_nets [dict size $touched]
puts [format "eco round %s: %d new, %d resized, %d moved, %d removed cells; %d changed, %.2f%% of %d base cells (limit %.0f%%)" \
  $round $new_cells $resized_cells $moved_cells $removed_cells $changed_cells \
  [expr {100.0 * $changed_cells / $base_cells}] $base_cells $change_limit_pct]
set total_changes [expr {$earlier_changes + $changed_cells}]
if {$round eq "1"} {
  set channel [open $counts_file w]
  puts $channel "$base_cells $changed_cells"
  close $channel
}

# --------------------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------------------

# Besides the nets on changed pins, two kinds of net lose their wires.
# A net whose M1 or M2 shapes or whose vias from those layers overlap a
# new or moved cell would leave thousands of M1 spacing violations that
# the router clears only in its later passes. An M2 stub that lies wholly
# inside an M2 pin of its own net splits the pin's connection at a point
# that is not an access point, and the router stops on such a pin
# (DRT-1231) when the edge of a work region falls between the stub's ends.
set bin_size [expr {2 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach box $changed_boxes {
  lassign $box left bottom right top
  for {set x [expr {$left / $bin_size}]} {$x <= $right / $bin_size} {incr x} {
    for {set y [expr {$bottom / $bin_size}]} {$y <= $top / $bin_size} {incr y} {
      dict lappend bins $x,$y $box
    }
  }
}

proc overlaps_changed_cell {left bottom right top} {
  global bins bin_size
  for {set x [expr {$left / $bin_size}]} {$x <= $right / $bin_size} {incr x} {
    for {set y [expr {$bottom / $bin_size}]} {$y <= $top / $bin_size} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach box [dict get $bins $x,$y] {
        lassign $box cell_left cell_bottom cell_right cell_top
        if {$left < $cell_right && $right > $cell_left && $bottom < $cell_top && $top > $cell_bottom} {
          return 1
        }
      }
    }
  }
  return 0
}

set m2_terms {}
proc has_m2_shape {mterm} {
  global m2_terms
  set key "[[$mterm getMaster] getName]/[$mterm getName]"
  if {![dict exists $m2_terms $key]} {
    set found 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
          set found 1
        }
      }
    }
    dict set m2_terms $key $found
  }
  return [dict get $m2_terms $key]
}

set neighbour_nets 0
set stub_nets 0
set decoder [odb::dbWireDecoder]
set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set via_codes  [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
set point_codes [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    if {[has_m2_shape [$iterm getMTerm]]} {
      set box [$iterm getBBox]
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set near 0
  set stub 0
  set layer ""
  set previous ""
  $decoder begin $wire
  while {!$near && !$stub} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in $path_codes} {
      set layer_object [$decoder getLayer]
      set layer [$layer_object getName]
      set previous ""
    } elseif {$opcode in $via_codes} {
      if {$opcode == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      if {$previous ne "" && [[$via getBottomLayer] getName] in {M1 M2}} {
        lassign $previous x y
        set box [$via getBBox]
        set near [overlaps_changed_cell [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer_object [$decoder getLayer]
      set layer [$layer_object getName]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      # The patch's offsets cannot be read from Tcl, so a square of twice
      # the wire width around its point stands for it
      if {$previous ne "" && $layer in {M1 M2}} {
        lassign $previous x y
        set size [expr {2 * [$layer_object getWidth]}]
        set near [overlaps_changed_cell [expr {$x - $size}] [expr {$y - $size}] [expr {$x + $size}] [expr {$y + $size}]]
      }
    } elseif {$opcode in $point_codes} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer in {M1 M2} && $previous ne ""} {
        lassign $previous x1 y1
        lassign $point x2 y2
        set half [expr {[$layer_object getWidth] / 2}]
        set near [overlaps_changed_cell [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        if {$layer eq "M2" && $point ne $previous} {
          foreach box $pin_boxes {
            lassign $box left bottom right top
            if {min($x1, $x2) >= $left && max($x1, $x2) <= $right && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top} {
              set stub 1
            }
          }
        }
      }
      set previous $point
    }
  }
  if {$near} {
    incr neighbour_nets
  } elseif {$stub} {
    incr stub_nets
  } else {
    continue
  }
  dict set touched [$net getName] 1
}

if {$round ne $guard_round || $guard_pass >= 2} break
if {[guard_rerouted_slew $touched] == 0} break
incr guard_pass
}

set destroyed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets to route again ($pin_nets on changed pins, $neighbour_nets beside changed cells,\
  $stub_nets with stubs in a pin), $destroyed wires removed"

# Guides come from a full global route after the repair, as in the base's
# post-route repair: there, an incremental global route started ahead of
# the repair stopped its setup pass on a net whose routing it could not
# follow (GRT-0703, build of 0980e65). Nets that keep their wires are left
# alone by the router's first three passes.
# The tree builder gave its root nets a rule of double spacing, which the
# router, reading their routed wires back, flags at their pins beside the
# rails (3,653 violations on the base's post-route repair, build of
# 0980e65). The rule is taken off, so that every wire is judged by the
# layers' own spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco: double-spacing rule taken off $ndr_nets clock nets"
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/eco_congestion.rpt

# --------------------------------------------------------------------------
# Stop before detailed routing
# --------------------------------------------------------------------------

# Global-route parasitics in this session gave the clock pins 34 ps of
# slew against 93 ps extracted, so the layout is written for a session of
# its own to time (scripts/explore/route_estimate.tcl)
if {$stop eq "before_route"} {
  report_design_area
  write_db $build_dir/before_route.odb
  puts "eco: stopped before detailed routing, layout in $build_dir/before_route.odb"
  exit 0
}

# A cell changed in both rounds counts twice here; the own check of the
# final layout counts it once against the base
if {$total_changes > $change_limit} {
  error "eco: $total_changes changed cells in rounds up to $round exceed the limit of $change_limit"
}

# --------------------------------------------------------------------------
# Detailed routing of the touched nets
# --------------------------------------------------------------------------

# Under scripts/signoff.sh, round 1 starts beside the base's sign-off run,
# and its route, which peaked at 34 GB in run signoff-third, waits here until that run has
# ended and the file that ECO_ROUTE_HOLD names is gone: the two side by side
# ran out of memory (run eco-second). The wait changes nothing else.
if {[info exists ::env(ECO_ROUTE_HOLD)] && $::env(ECO_ROUTE_HOLD) ne ""} {
  set hold_start [clock seconds]
  while {[file exists $::env(ECO_ROUTE_HOLD)]} {
    after 10000
  }
  puts "eco round $round: detailed route waited [expr {[clock seconds] - $hold_start}] s\
    for $::env(ECO_ROUTE_HOLD) to go"
}

set_thread_count $::env(THREADS)
set drc_report $build_dir/reports/eco_drc_round$round.rpt
file delete $drc_report
if {[dict size $touched] > 0} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
} else {
  puts "eco round $round: no net changed, the routed wires stay"
}

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {violation type} [read $report]]
  close $report
}
puts "eco: detailed route violations $violations"
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Each threshold flavour brings its own fillers (DPL-0050 otherwise)
set fillers {}
foreach vt $cell_vts {
  foreach cell $fill_cells {
    lappend fillers [regsub {_L$} $cell "_$vt"]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Checks and database
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "power grid of $net is broken"
  }
}

report_design_area
write_db $output.odb
write_def $output.def
