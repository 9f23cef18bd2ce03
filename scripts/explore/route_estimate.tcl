# ==========================================================================
# route_estimate.tcl : timing of a database on global-route parasitics
# ==========================================================================

# An exploration, not a check. It gives the base and the ECO's layout
# before detailed routing the same estimate, so that the two can be
# compared. Every net, clock nets too, gets global-route parasitics, in
# the functional mode with the ECO's margins.
#
# Usage: DB=final.odb openroad -exit -no_init scripts/explore/route_estimate.tcl

source flow/common.tcl

read_db $::env(DB)
read_libs {slow fast}
set ::clock_tree_built 1
read_sdc $flow_sdc
read_sdc eco/margins.sdc
source $rc_script
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]

foreach {delay corner} {max slow min slow min fast} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  set worst [expr {[dict size $ends] ? [format %.2f [tcl::mathfunc::min {*}[dict values $ends]]] : "-"}]
  puts "route_estimate: $delay at $corner, [dict size $ends] endpoints under 0 ps, worst $worst ps"
}

# Slew with the scan enable free, which covers both modes
unset_case_analysis [get_ports scan_en]
set worst_clock 0.0
set worst_data 0.0
set data_nets [dict create]
foreach pin [get_pins */*] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  if {[llength [get_property $pin clocks]]} {
    set worst_clock [expr {max($worst_clock, $slew)}]
  } else {
    set worst_data [expr {max($worst_data, $slew)}]
    if {$slew > 100.0} {
      dict set data_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}
puts [format "route_estimate: worst clock pin slew %.1f ps" $worst_clock]
puts [format "route_estimate: %d data nets over 100 ps, worst pin %.1f ps" [dict size $data_nets] $worst_data]
set_case_analysis 0 [get_ports scan_en]

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
