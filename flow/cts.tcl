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

# Dummy loads are left out. The tree builder picks them from the SLVT
# inverters and then stops, as it finds no master for them (CTS-0118).

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 50 \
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
# Balance of gated and ungated registers
# --------------------------------------------------------------------------

# The tree builder balances the gated branches against the ungated ones
# coarsely, and leaves the ungated registers and the macros about 40 to
# 60 ps ahead of the gated ones at SS. Port budgets count from the mean
# arrival, so the ungated branch is delayed at its root, one buffer at a
# time, while its mean stays at or below the gated mean. A stage past the
# gated mean would clock the banks after the registers that write them and
# cost each bank input another hold buffer.
proc gated_sink {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

set gated_pins {}
set ungated_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set pin [get_pins "[$inst getName]/CLK"]
  if {[gated_sink $iterm]} {
    lappend gated_pins $pin
  } else {
    lappend ungated_pins $pin
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The ungated root is the highest net above an ungated leaf buffer whose
# subtree holds no clock gate
proc reaches_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return 1
    }
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_gate $output]} {
        return 1
      }
    }
  }
  return 0
}

set net [[[lindex $leaves 0 0] findITerm A] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} break
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} break
  set input_net [$input getNet]
  if {[reaches_gate $input_net]} break
  set net $input_net
}
set ungated_root [$net getName]

set delay_index 0
set stage_delay 0.0
set previous_mean ""
while {1} {
  estimate_parasitics -placement
  set gated_mean [mean_arrival $gated_pins]
  set ungated_mean [mean_arrival $ungated_pins]
  if {$previous_mean ne ""} {
    set stage_delay [expr {$ungated_mean - $previous_mean}]
  }
  set previous_mean $ungated_mean
  puts [format "mean clock arrival: gated %.1f ps (%d), ungated %.1f ps (%d), ungated root %s" \
    $gated_mean [llength $gated_pins] $ungated_mean [llength $ungated_pins] $ungated_root]
  if {$ungated_mean > $gated_mean - 12.0 || $delay_index >= 6} {
    break
  }
  if {$ungated_mean + $stage_delay > $gated_mean} {
    puts [format "next stage (%.1f ps) would pass the gated mean" $stage_delay]
    break
  }
  set root_driver [[[$block findNet $ungated_root] getFirstOutput] getInst]
  set location [lmap value [$root_driver getLocation] {expr {double($value) / $dbu}}]
  insert_buffer -net [get_nets $ungated_root] -buffer_cell $clock_buffer -location $location \
    -buffer_name clkbuf_balance_$delay_index -net_name clknet_balance_$delay_index
  incr delay_index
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

detailed_placement
optimize_mirroring
check_placement -verbose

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
