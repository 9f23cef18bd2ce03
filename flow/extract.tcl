# ==========================================================================
# extract.tcl : parasitics of the routed tile before repair
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_route.odb

# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
