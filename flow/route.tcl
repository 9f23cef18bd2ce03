# ==========================================================================
# route.tcl : detailed routing, fill and the final database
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
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# The router writes its last violations to the report
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set report [open $build_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {violation type} [read $report]]
  close $report
}
puts "detailed route violations: $violations"

# Checkpoint before anything that can stop the stage, since the route takes
# over two hours
write_db $build_dir/5_route_unfilled.odb

if {![design_is_routed]} {
  error "unrouted nets remain"
}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Every free site gets a filler or decap cell, so that every row is filled
# for the rule deck. Decap cells carry no signal metal, so they can go in
# after routing.
# The SLVT cells sit on their own implant, so each flavour brings its own
# fillers (DPL-0050 otherwise)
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

write_db $build_dir/final.odb
write_def $build_dir/final.def

if {$violations > 0} {
  error "detailed routing left $violations violations"
}
