# ==========================================================================
# cts.tcl : clock tree, macro clocks and repair after the tree
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_place.odb

# --------------------------------------------------------------------------
# Corners and constraints
# --------------------------------------------------------------------------

read_libs {slow fast}
read_sdc $flow_sdc
source $rc_script
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The platform's clock wire estimate (51 ohm/mm) is an M2 figure. The tree
# is routed on M5 and above, so it is estimated on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc functional_mode {} {
  set_case_analysis 0 [get_ports scan_en]
}
proc both_modes {} {
  unset_case_analysis [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------------

# The tree builder would put the ten macros on a macro tree of their own and
# clock them well ahead of the registers. Their clock pins are taken off the
# root net here and hung on the nearest register leaf net after the tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "clk"} {
    error "[$inst getName]/clk is not on the root clock net"
  }
  $iterm disconnect
  lappend macro_clock_pins $iterm
}
puts "macro clock pins taken off the root net: [llength $macro_clock_pins]"

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set clock_buffer BUFx12_ASAP7_75t_L

# Leaf clusters span at most 25 um. At 50 um a staging leaf of channel 1
# took two groups of registers 45 um apart, and its far pins reached 93 ps
# of clock slew at SS after routing (run signoff-vc-copies).

# Dummy loads are left out. The tree builder picks them from the SLVT
# inverters and then stops, as it finds no master for them (CTS-0118).

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 25 \
  -balance_levels -apply_ndr root_only -repair_clock_nets -dont_use_dummy_load

# --------------------------------------------------------------------------
# Macros on the register tree
# --------------------------------------------------------------------------

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers of the ungated register tree. Gated leaves are left out,
# because the macros are clocked on every cycle.
proc ungated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[$net getName] eq "clk"}]
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master_name]} {
      incr registers
    }
  }
  if {$registers > 0 && [ungated $net]} {
    lappend leaves [list [$driver getInst] {*}[pin_center $driver]]
  }
}
if {[llength $leaves] == 0} {
  error "no leaf buffer of the ungated tree found"
}
puts "leaf buffers of the ungated tree: [llength $leaves]"

# A macro clock pin loads 25 fF, as much as 40 register clock pins. Each
# macro gets a tree buffer of its own beside the pin, fed one level above
# the net that feeds the nearest leaf buffer. Fed at the leaf level, the
# macros were clocked up to 65 ps after the registers' mean at SS, and the
# tree needed 6,187 hold buffers; one level higher they were clocked 37 to
# 86 ps before that mean, and the tree needed 3,131 (run route-vc-copies).
set macro_index 0
foreach iterm $macro_clock_pins {
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set parent [$feed getFirstOutput]
  if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    set feed [[[$parent getInst] findITerm A] getNet]
  }
  $iterm connect $feed

  set macro [$iterm getInst]
  set macro_box [$macro getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {double($x) / $dbu - 3.0}]
  } else {
    set buffer_x [expr {double($x) / $dbu + 3.0}]
  }
  set buffer_y [expr {double($y) / $dbu}]
  set pin_name "[$macro getName]/clk"
  insert_buffer -net [get_nets [$feed getName]] -load_pins [get_pins $pin_name] -buffer_cell $clock_buffer \
    -location [list $buffer_x $buffer_y] -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
  puts [format "%s/clk fed from %s, beside leaf buffer %s (%.1f um)" [$macro getName] [$feed getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
  incr macro_index
}

# Long nets of the upper levels crossing the macro rows exceed the 80 ps
# clock slew limit at SS. Buffers are inserted on every clock wire over
# 50 um.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

# --------------------------------------------------------------------------
# Balance of the leaves
# --------------------------------------------------------------------------

# The tree builder leaves the register leaves spread over about 120 ps at SS
# (433 to 550 ps on the tree of run route-vc-copies, the same spread after
# routing), which breaks the port skew limit and makes the earliest capture
# flops miss setup from the macros. The latest leaves are the far corners of
# the L, which the long-wire repair above reaches through up to six
# repeaters, so the rest of the tree is delayed to meet them. Every subtree
# whose registers all arrive more than balance_low ps before the target gets
# clock buffers in front of its root, as many as bring its mean to the
# target without its latest register passing the target by more than
# balance_high ps. The target lies balance_high ps below the latest
# register, and the macros aim balance_macro ps before it, as the plan
# clocks them ahead of the registers.
set balance_low    12.0
set balance_high   25.0
set balance_macro  35.0

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[[$iterm getMTerm] getName] eq "clk"}]
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]}]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_input {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Arrivals below each tree node: min, max, sum and count of the register
# clock pins, and the macro pins with their arrival
proc subtree {net} {
  global subtree_stats sink_arrival
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_sink $iterm]} {
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      dict set sink_arrival $pin_name $arrival
      if {[[$inst getMaster] isBlock]} {
        lappend macros $arrival
      } else {
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set sum [expr {$sum + $arrival}]
        incr count
      }
      continue
    }
    if {[clock_input $inst] eq "NULL"} continue
    set output [clock_output $inst]
    if {$output eq "NULL"} continue
    lassign [subtree $output] child_low child_high child_sum child_count child_macros
    dict set subtree_stats [$inst getName] [list $child_low $child_high $child_sum $child_count $child_macros]
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
    set sum [expr {$sum + $child_sum}]
    incr count $child_count
    lappend macros {*}$child_macros
  }
  list $low $high $sum $count $macros
}

proc delay_node {inst stages} {
  global balance_index clock_buffer dbu
  set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
  set input [clock_input $inst]
  set pin_name "[$inst getName]/[[$input getMTerm] getName]"
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [[clock_input $inst] getNet]
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $pin_name] -buffer_cell $clock_buffer \
      -location $location -buffer_name clkbuf_balance_$balance_index -net_name clknet_balance_$balance_index
    incr balance_index
  }
}

# Top-down: a node wholly early is delayed, a mixed one is split. Early
# registers hung on a mixed net itself get a buffer of their own, which the
# next round can delay further.
proc balance_node {net} {
  global subtree_stats balance_target balance_low balance_high balance_macro stage_delay delayed_nodes
  global balance_index clock_buffer dbu sink_arrival
  set early_pins {}
  set xs {}
  set ys {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_sink $iterm] && ![[$inst getMaster] isBlock]} {
      set pin_name "[$inst getName]/CLK"
      if {[dict get $sink_arrival $pin_name] < $balance_target - $balance_low} {
        lappend early_pins $pin_name
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      } else {
        incr others
      }
    } else {
      incr others
    }
  }
  if {[llength $early_pins] > 0 && $others > 0} {
    set location [list [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}] \
                      [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]]
    set load_pins [lmap pin_name $early_pins {get_pins $pin_name}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $load_pins -buffer_cell $clock_buffer \
      -location $location -buffer_name clkbuf_balance_$balance_index -net_name clknet_balance_$balance_index
    lappend delayed_nodes [list clkbuf_balance_$balance_index 1]
    incr balance_index
  }

  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_sink $iterm]} continue
    set inst [$iterm getInst]
    if {![dict exists $subtree_stats [$inst getName]]} continue
    lassign [dict get $subtree_stats [$inst getName]] low high sum count macros
    if {$count == 0} {
      if {[llength $macros] == 1} {
        set stages [expr {int(floor(($balance_target - $balance_macro - [lindex $macros 0]) / $stage_delay + 0.5))}]
        if {$stages > 0} {
          delay_node $inst $stages
          lappend delayed_nodes [list [$inst getName] $stages]
        }
      } elseif {[llength $macros] > 1} {
        balance_node [clock_output $inst]
      }
      continue
    }
    set mean [expr {$sum / $count}]
    if {$high <= $balance_target + $balance_high && $low < $balance_target - $balance_low && [llength $macros] == 0} {
      set stages [expr {int(floor(($balance_target - $mean) / $stage_delay + 0.5))}]
      while {$stages > 0 && $high + $stages * $stage_delay > $balance_target + $balance_high} {
        incr stages -1
      }
      if {$stages > 0} {
        delay_node $inst $stages
        lappend delayed_nodes [list [$inst getName] $stages]
        continue
      }
    }
    set early_macro 0
    foreach macro $macros {
      if {$macro < $balance_target - $balance_macro - $balance_low} {
        set early_macro 1
      }
    }
    if {$low < $balance_target - $balance_low || $early_macro} {
      balance_node [clock_output $inst]
    }
  }
}

proc report_balance {label} {
  global block
  set arrivals {}
  set macro_arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macro_arrivals [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
      lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock arrival %s: registers %.1f / %.1f / %.1f ps (min / mean / max), macros %.1f to %.1f ps" $label \
    [tcl::mathfunc::min {*}$arrivals] $mean $latest \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  return $latest
}

estimate_parasitics -placement
set latest [report_balance "after the tree"]
set balance_target [expr {$latest - $balance_high}]
set balance_index 0

# A BUFx12 stage with one clock buffer as its load, measured on the first
# delayed node below
set stage_delay 24.0
foreach round {1 2 3 4} {
  set subtree_stats [dict create]
  set sink_arrival [dict create]
  subtree [$block findNet clk]
  set delayed_nodes {}
  balance_node [$block findNet clk]
  set stages 0
  foreach node $delayed_nodes {
    incr stages [lindex $node 1]
  }
  puts "balance round $round: target [format %.1f $balance_target] ps, [llength $delayed_nodes] nodes delayed by $stages buffers"
  estimate_parasitics -placement
  report_balance "after balance round $round"
  if {[llength $delayed_nodes] == 0} break
}

# --------------------------------------------------------------------------
# Repair after the tree
# --------------------------------------------------------------------------

# Port budgets now count from the propagated clock arrival at the registers
set ::clock_tree_built 1
read_sdc $flow_sdc
set_wire_rc -clock -layer M5

estimate_parasitics -placement
report_clock_skew
report_clock_min_period

# Data nets are repaired to about 100 ps (a third under the limit) so that
# the ECO revision meets its tighter slew limit with few changes.
both_modes
repair_design -slew_margin 35

functional_mode
estimate_parasitics -placement
repair_timing -setup -setup_margin 5

# Hold is repaired in the functional mode. The scan enable, free at 1 GHz,
# would fail setup on every shift path and so block the hold buffers there.
# The SI pins keep an unconditional hold check with the enable held at 0,
# so the shift paths are repaired as well. The macro inputs get 5 ps above
# the SDC uncertainty, as margin for the ECO revision's 10 ps.
functional_mode
set macro_clock_names [lmap iterm $macro_clock_pins {string cat [[$iterm getInst] getName] /clk}]
set_clock_uncertainty -hold 10 [get_pins $macro_clock_names]
estimate_parasitics -placement
unset_dont_use $delay_cells
repair_timing -hold -max_buffer_percent 12
set_dont_use $delay_cells
unset_clock_uncertainty -hold [get_pins $macro_clock_names]

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# The cells are mirrored for wire length at the start of the global-route
# stage (grt.tcl), not here. Mirrored in this session, after the tree and
# the repairs, the same legalized placement gave other databases from run
# to run at 14 threads (29,157, 29,159 and 29,160 cells mirrored; the
# database before the mirroring equal in two runs), so that no two builds
# from an empty folder had the same tree stage. Mirrored in a session that
# has only read the database, it gave the same database in three runs, at 1
# and 14 threads (29,158 cells, wire length -1.4%).

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
functional_mode
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay min -group_path_count 10 -format summary
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/4_cts.odb
