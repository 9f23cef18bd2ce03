# ==========================================================================
# place.tcl : placement, scan stitching and timing repair
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_pdn.odb

# --------------------------------------------------------------------------
# Corners and constraints
# --------------------------------------------------------------------------

read_libs {slow fast}
read_sdc $flow_sdc
source $rc_script
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Timing-driven steps work on the functional mode, where scan_en is held at 0.
# The enable switches only under the 10 ns shift clock, and at 1 GHz its
# 11,000 SE pins would take every repair. The electrical steps run with it
# free, so that its buffer tree is built.
proc functional_mode {} {
  set_case_analysis 0 [get_ports scan_en]
}
proc both_modes {} {
  unset_case_analysis [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

functional_mode

global_placement -timing_driven -routability_driven -density 0.55 \
  -pad_left 1 -pad_right 1

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Ports are buffered after stitching, so that scan_out gets its buffer too
buffer_ports -buffer_cell $buffer_cell
both_modes
estimate_parasitics -placement
repair_design -slew_margin 20

functional_mode
estimate_parasitics -placement
repair_timing -setup

# Buffer removal in timing repair can leave slew misses behind
both_modes
estimate_parasitics -placement
repair_design -slew_margin 20
functional_mode

# One free site beside every cell. With cells abutted, the detailed router's
# first pass left 17,089 violations, most of them end-of-line keep-outs and
# shorts on M2 at the cell pins, spread over all the logic (run
# route-vc-copies), and its next passes rerouted nearly every region.
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

global_connect
foreach inst [[ord::get_db_block] getInsts] {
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
if {![check_setup -verbose]} {
  error "timing setup is incomplete"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 10 -format summary
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/3_place.odb
