# ==========================================================================
# extract.tcl : parasitics of a routed database
# ==========================================================================

# Usage: EXTRACT_DB=FILE.odb EXTRACT_SPEF=FILE.spef openroad extract.tcl
# Extraction runs in a session of its own, since it drops the router's
# patches from the database of the session that it runs in.

source [file join [file dirname [info script]] common.tcl]

foreach name {EXTRACT_DB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    error "extract.tcl: $name is not set"
  }
}
set spef $::env(EXTRACT_SPEF)
file delete $spef

read_db $::env(EXTRACT_DB)

# The platform's rules hold one process corner, so one SPEF serves all three
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  error "extract.tcl: no parasitics extracted, so the database is not routed"
}
