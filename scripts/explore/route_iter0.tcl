# ==========================================================================
# route_iter0.tcl : first pass of the detailed router on the global route,
# with each work region's time and violation count, for the diagnosis of
# detailed routing's run time
# ==========================================================================
# Reads $BUILD_DIR/5_grt.odb; writes the violations after the first pass to
# $DIAG_DIR/iter0_drc.rpt. The work regions' lines (time, violations before
# and after) go to the log.

source [file join [file dirname [info script]] ../../flow/common.tcl]
set diag_dir $::env(DIAG_DIR)
file mkdir $diag_dir

read_db $build_dir/5_grt.odb
read_libs {slow fast}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script

set_thread_count $::env(THREADS)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_debug_level DRT autotuner 1
detailed_route -output_drc $diag_dir/iter0_drc.rpt -droute_end_iter 0 -verbose 1
