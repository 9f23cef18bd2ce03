# ==========================================================================
# route_repair.tcl : timing repair on the routed tile
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_route.odb

read_libs {slow fast}
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
file mkdir $build_dir/reports

# --------------------------------------------------------------------------
# Parasitics of the routed wires
# --------------------------------------------------------------------------

# Extracted in a session of its own, because extraction drops the router's
# patches from the database that this stage writes
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route.spef
}

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Every instance's master and place before the repair, so that only the
# nets of new, resized or moved cells are routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict lappend nets_before [$inst getName] [$net getName]
    }
  }
}

remove_fillers
global_route -start_incremental

# Hold first, with 5 ps more at the macro inputs as in the earlier stages,
# then setup, which keeps the hold slack it finds
set macro_clock_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_names [$inst getName]/clk
  }
}
set_clock_uncertainty -hold 10 [get_pins $macro_clock_names]
unset_dont_use $delay_cells
repair_timing -hold -max_buffer_percent 4
set_dont_use $delay_cells
unset_clock_uncertainty -hold [get_pins $macro_clock_names]

repair_timing -setup -setup_margin 2

detailed_placement

# Nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name nets} $nets_before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net_name $nets {
    dict set touched $net_name 1
  }
}
set destroyed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets routed again: [dict size $touched], wires removed: $destroyed"

global_route -end_incremental
set_thread_count $::env(THREADS)
detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $build_dir/reports/route_repair_drc.rpt]} {
  set report [open $build_dir/reports/route_repair_drc.rpt]
  set violations [regexp -all -line {violation type} [read $report]]
  close $report
}
puts "detailed route violations: $violations"
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# --------------------------------------------------------------------------
# Fill and checks
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

foreach inst [$block getInsts] {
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

# The database is written before extraction, which would drop the router's
# patches
write_db $build_dir/final.odb
write_def $build_dir/final.def

if {$violations > 0} {
  error "detailed routing left $violations violations"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay min -group_path_count 10 -format summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
