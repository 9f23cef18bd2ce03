# ==========================================================================
# final_report.tcl : timing of the final layout on its extracted parasitics
# ==========================================================================

# Usage: REPORT_MODE=func|shift openroad final_report.tcl
# One mode a session, from the mode's sign-off SDC, with final.spef
# (extract.tcl) at SS and FF. The sign-off run is the judge; these are the
# flow's own figures, for the run records.

source [file join [file dirname [info script]] common.tcl]

set mode $::env(REPORT_MODE)
if {$mode ni {func shift}} {
  error "final_report.tcl: unknown mode $mode"
}

read_db $build_dir/final.odb
read_libs {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

puts "=== mode $mode"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -violators
report_design_area
