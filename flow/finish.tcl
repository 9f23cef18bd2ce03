# ==========================================================================
# finish.tcl : post-route repair, fill and the final database
# ==========================================================================

# The repair works on extracted parasitics of the routed tile, and only the
# nets that it touches are routed again, with the nets of the router's last
# violations.

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_clock.odb

read_libs {slow fast}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

proc functional_mode {} {
  set_case_analysis 0 [get_ports scan_en]
}
proc both_modes {} {
  unset_case_analysis [get_ports scan_en]
}

set block [ord::get_db_block]
file mkdir $build_dir/reports

# --------------------------------------------------------------------------
# Parasitics of the routed wires, from extract.tcl
# --------------------------------------------------------------------------

# Placement estimates come first, so that the nets that the repair changes
# or adds get wire parasitics of their own. Without them (EST-0027) the
# repair took the new nets for zero wire and left 45 um nets at 188 ps of
# slew (run signoff-vc-copies). The SPEF then replaces the estimates of
# every routed net.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_clock.spef
}

puts "=== routed base, extracted parasitics"
functional_mode
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Each instance's footprint and place before the repair, so that only new,
# resized or moved cells are legalized again. The three threshold flavours
# of a cell share one layout apart from the implant, so a swap between them
# (name ending _L, _R or _SL) moves nothing and keeps the cell's wires:
# after 61 swaps, the nets without wires were the 413 of the new cells
# (run signoff-swap-margin).
proc footprint {inst} {
  list [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]
}
# The net on each pin, so that the nets of a cell whose pins were swapped
# are routed again as well. Without it, the setup repair's pin swaps on 3
# cells left a net whose wire ended on the other pin, and the router
# stopped after its fourth pass with DRT-0206 (build of 0980e65).
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set before {}
set masters_before {}
set connections_before {}
set nets_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [footprint $inst]
  dict set masters_before $name [[$inst getMaster] getName]
  dict set connections_before $name [connections $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict lappend nets_before $name [$net getName]
    }
  }
}

# Slew first (both modes), then hold in the functional mode with 5 ps more
# at the macro inputs as in the earlier stages, then setup, which keeps the
# hold slack that it finds. The slew target here is 120 ps, below the 150 ps
# limit, so that the stage changes few nets; the earlier stages aim at
# 100 ps.
both_modes
repair_design -slew_margin 20

functional_mode
set macro_clock_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_names [$inst getName]/clk
  }
}
set_clock_uncertainty -hold 10 [get_pins $macro_clock_names]
unset_dont_use $delay_cells
# The sign-off run read hold 0.65 ps short on 13 scan inputs that this
# repair had passed (run signoff-vc-copies), so it keeps 3 ps in hand.
repair_timing -hold -hold_margin 3 -max_buffer_percent 4
set_dont_use $delay_cells
unset_clock_uncertainty -hold [get_pins $macro_clock_names]

# The shift mode times scan_en from the registers' mean clock arrival, and
# its tree reaches the SE pins nearest the port within about 14 ps at FF,
# ahead of the latest registers' clock, which the functional repair above
# cannot see. With the enable free the hold checks of this session are
# those of the shift mode, so a buffer and then delay cells go in front of
# the tree at the port until every path from the enable holds
# scan_hold_target ps at SS and FF. The target covers the ECO revision's
# 5 ps of extra hold uncertainty.
set scan_hold_target 10.0
set scan_hold_cells_max 8
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set scan_pin_box [[$block findBTerm scan_en] getBBox]
set scan_location [list [expr {([$scan_pin_box xMin] + [$scan_pin_box xMax]) / 2.0 / $dbu}] \
                        [expr {[$scan_pin_box yMax] / double($dbu) + 2.0}]]
proc scan_enable_hold {} {
  set worst ""
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner \
                        -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "repair: no hold path from scan_en with the enable free"
  }
  return $worst
}

both_modes
set scan_hold [scan_enable_hold]
set scan_hold_cells 0
puts [format "repair: scan_en hold %.2f ps on the routed tree" $scan_hold]
while {$scan_hold < $scan_hold_target && $scan_hold_cells < $scan_hold_cells_max} {
  # The first cell drives the tree as the port did, the rest only delay
  set scan_hold_cell [expr {$scan_hold_cells == 0 ? $buffer_cell : "HB4xp67_ASAP7_75t_L"}]
  insert_buffer -net [get_nets scan_en] -buffer_cell $scan_hold_cell -location $scan_location \
    -buffer_name scan_en_hold_$scan_hold_cells -net_name scan_en_hold_net_$scan_hold_cells
  incr scan_hold_cells
  set scan_hold [scan_enable_hold]
  puts [format "repair: scan_en hold %.2f ps with %d cells at the port (%s last)" $scan_hold $scan_hold_cells $scan_hold_cell]
}
if {$scan_hold < $scan_hold_target} {
  puts [format "repair: scan_en hold %.2f ps is under its %.1f ps target after %d cells" \
    $scan_hold $scan_hold_target $scan_hold_cells]
}
functional_mode

# Setup first by threshold swaps alone, which move no cell; the full
# repair only for what they leave. The margin covers the new nets, which
# are timed on placement estimates here: with 2 ps, 62 swaps reached
# +3.74 ps on this estimate and the routed result was -0.04 ps at sign-off
# on one endpoint (run signoff-threshold-swaps); with 8 ps, 61 swaps
# reached +8.57 ps and the routed result +0.84 ps (run signoff-swap-margin).
# On the layout of c536783, 40 swaps reached +8.01 ps and the routed result
# was -3.48 ps at sign-off on 2 endpoints, the local table's read into
# u_route.s3_minimal_base (run repeat-base): 11.5 ps under the estimate.
# The margin is 16 ps.
repair_timing -setup -sequence vt_swap -setup_margin 16 -skip_pin_swap -skip_last_gasp
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 2
}
set vt_swaps 0
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master && [dict get $before $name] eq [footprint $inst]} {
    incr vt_swaps
  }
}
puts "repair: $vt_swaps cells swapped to another threshold flavour in place"

# Cells that the repair left alone or swapped in place are locked, so that
# legalization moves only new and resized cells. These keep one site free
# on each side, as every cell has since placement.
set locked {}
set placed_again {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] eq [footprint $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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

# Nets whose pins changed or moved lose their wires
set touched {}
set new_cells 0
set changed_cells 0
set rewired_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [footprint $inst]} {
      # Loads moved to a new buffer, or pins swapped: the cell stays, and
      # the nets of the pins whose net changed, old and new, are routed again
      set was [dict get $connections_before $name]
      set now [connections $inst]
      if {$was eq $now} continue
      incr rewired_cells
      foreach {pin old_net} $was {pin_again new_net} $now {
        if {$old_net ne $new_net} {
          foreach net_name [list $old_net $new_net] {
            if {$net_name ne ""} {
              dict set touched $net_name 1
            }
          }
        }
      }
      continue
    } else {
      incr changed_cells
    }
  } else {
    incr new_cells
  }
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

# The nets named in the router's last violations are routed again as well
set marker_nets 0
set report [open $build_dir/reports/clock_repair_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
  # The report escapes brackets as the database does; try it bare as well
  set found [$block findNet $name]
  if {$found eq "NULL"} {
    set found [$block findNet [string map {\\ {}} $name]]
  }
  if {$found eq "NULL"} {
    puts "repair: net $name of a routing violation is not in the database"
    continue
  }
  set name [$found getName]
  if {![dict exists $touched $name]} {
    incr marker_nets
  }
  dict set touched $name 1
}
close $report

# With no cell changed and no violation left by the router, the routed
# wires stay as they are and the stage goes on to fill: the router's first
# three passes visit every region even for a few nets, 21 to 37 min each at 14
# threads (build of 0980e65).
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "repair: $unrouted signal nets without wires after the repair"
set reroute [expr {[dict size $touched] > 0 || $unrouted > 0}]

# An M2 stub that lies wholly inside an M2 pin of its own net splits the
# pin's connection at a point that is not an access point. The router stops
# on such a pin (DRT-1231) when the edge of one of its work regions falls
# between the stub's ends, so these nets are routed again as well.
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

set stub_nets 0
set decoder [odb::dbWireDecoder]
set stub_candidates {}
if {$reroute} {
  set stub_candidates [$block getNets]
}
foreach net $stub_candidates {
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
  if {[llength $pin_boxes] == 0} continue
  set stub 0
  set layer ""
  set previous ""
  $decoder begin $wire
  while {!$stub} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$layer eq "M2" && $previous ne "" && $point ne $previous} {
        lassign $previous x1 y1
        lassign $point x2 y2
        foreach box $pin_boxes {
          lassign $box left bottom right top
          if {min($x1, $x2) >= $left && max($x1, $x2) <= $right && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top} {
            set stub 1
          }
        }
      }
      set previous $point
    }
  }
  if {$stub} {
    dict set touched [$net getName] 1
    incr stub_nets
  }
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
puts "repair: $new_cells new, $changed_cells resized or moved, $removed_cells removed, $rewired_cells with other nets on their pins;\
  [dict size $touched] nets to route again ($marker_nets from violations, $stub_nets with stubs in a pin),\
  $destroyed wires removed"

# --------------------------------------------------------------------------
# Detailed routing of the touched nets
# --------------------------------------------------------------------------

set drc_report $build_dir/reports/finish_drc.rpt
file delete $drc_report
if {$reroute} {
  # The tree builder gave its root nets a rule of double spacing. The
  # router, reading their routed wires back, flagged 3,653 spacing
  # violations on M1 and M2 at their pins beside the rails, at the 18 nm
  # of the layers' own rule (1,085 of the 1,237 rule nets), which its first
  # three passes cannot rip up (build of 0980e65). The rule is taken off,
  # so that every wire is judged by the layers' own spacing.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "repair: double-spacing rule taken off $ndr_nets clock nets"
  # Guides come from a full global route after the repair. Incremental
  # global routing, started ahead of the repair, stopped its setup pass on a
  # net whose routing it could not follow (GRT-0703, build of 0980e65).
  # Nets that keep their wires are left alone by the router's first passes.
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/finish_congestion.rpt
  set_thread_count $::env(THREADS)
  # A report after every pass shows where the repair's routes meet the
  # wires that stay
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
} else {
  puts "repair: no cell changed and no routing violation left, the routed wires stay"
}

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {violation type} [read $report]]
  close $report
}
puts "detailed route violations after repair: $violations"
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# Nothing is changed after the route, and the routed tile is not extracted
# in this session: the stage's timing after its route comes from the
# report stage, which extracts in a session of its own. A threshold swap
# made here after the route left the swapped cell's three nets without
# wires, open at sign-off (run signoff-route-swap), and an extraction made
# here left two M2 shapes of the database out of the GDS (gds/wires at
# sign-off, runs signoff-route-swap and signoff-swap-margin), where the same
# route written without it had passed (run signoff-threshold-swaps).

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Every free site gets a filler or decap cell, so that every row is filled
# for the rule deck. Decap cells carry no signal metal, so they go in after
# routing. The SLVT cells sit on their own implant, so each flavour brings
# its own fillers (DPL-0050 otherwise).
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
# Checks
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

# Violations that the router left are judged by the sign-off rule deck and
# listed there; the stage writes the layout so that every check can run
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
write_db $build_dir/final.odb
write_def $build_dir/final.def
