# ==========================================================================
# route.tcl : detailed routing
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_grt.odb

read_libs {slow fast}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
# The router clears nearly every violation in its first four or five
# passes; past that it has spent up to 60 passes on two or four markers that
# it could not clear (2 spacing markers at the notch from pass 4 to pass 63,
# about 6 min, run signoff-empty), and the post-route repair routes the nets
# of any marker left here again from a fresh global route. Twenty-four passes
# keep the router's escalating costs up to pass 24.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 24 -verbose 1

# The router writes its last violations to the report
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set report [open $build_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {violation type} [read $report]]
  close $report
}
puts "detailed route violations: $violations"

write_db $build_dir/5_route.odb

# The router's last violations go to a report that the finishing stage reads
# again after its own routing; a route that left nets open stops here
if {![design_is_routed]} {
  error "unrouted nets remain"
}
