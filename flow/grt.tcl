# ==========================================================================
# grt.tcl : global routing and repair on routed estimates
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/4_cts.odb

# Cells mirrored about their vertical axis where that shortens their nets,
# first thing in the session, where it repeats from run to run (see the end
# of cts.tcl)
optimize_mirroring

# --------------------------------------------------------------------------
# Corners and constraints
# --------------------------------------------------------------------------

read_libs {slow fast}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script
apply_dont_use

proc functional_mode {} {
  set_case_analysis 0 [get_ports scan_en]
}
proc both_modes {} {
  unset_case_analysis [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# M2 carries the cell pins and the M1/M2 rails, and M3 and M4 the pin
# access above them, so they keep more headroom for the detailed router than
# the layers above. At 0.45, 0.30 and 0.20 the router's first pass left
# 17,089 violations, 13,000 of them on M2 to M4, and took 2 h 23 min in all,
# while M5 to M7 stayed under a quarter used (run route-vc-copies).
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-$max_signal_layer 0.15

file mkdir $build_dir/reports

global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------

# Two rounds of repair, each followed by legalization and a full global
# route. An incremental route of the repaired nets gave them detours that
# cost 50 ps on the worst path (-75.8 ps, against -26.5 ps for a full route
# of the same placement), and the detailed router follows those guides.
set_placement_padding -global -left 1 -right 1
set macro_clock_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_names [$inst getName]/clk
  }
}

foreach round {1 2} {
  estimate_parasitics -global_routing
  puts "=== repair round $round"
  functional_mode
  report_worst_slack -max
  report_worst_slack -min

  both_modes
  repair_design -slew_margin 35

  functional_mode
  repair_timing -setup -setup_margin 5

  # Hold in the functional mode, with 5 ps more at the macro inputs, as
  # after the tree
  set_clock_uncertainty -hold 10 [get_pins $macro_clock_names]
  unset_dont_use $delay_cells
  repair_timing -hold -max_buffer_percent 12
  set_dont_use $delay_cells
  unset_clock_uncertainty -hold [get_pins $macro_clock_names]

  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/grt_congestion_$round.rpt
}

# --------------------------------------------------------------------------
# Slew after the last route
# --------------------------------------------------------------------------

# The last full route detours some long nets past what the repair saw, and
# on the tree of run route-vc-copies nine pins ended over the 150 ps limit
# here (wire18872/A 180 ps, 188 ps after detailed routing). These nets are
# repaired once more and only they are routed again.
estimate_parasitics -global_routing
both_modes
global_route -start_incremental
repair_design -slew_margin 35
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_slew.rpt
functional_mode

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay min -group_path_count 10 -format summary
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/5_grt.odb
