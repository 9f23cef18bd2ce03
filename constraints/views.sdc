# ==========================================================================
# views.sdc : functional mode for the timing models
# ==========================================================================

# The timing model would count a driving cell on the clock port into every
# arc, so this copy of the functional constraints has none. The top times
# the model with its own drivers.

# Mission mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  5  [get_clocks core_clk]

# --------------------------------------------------------------------------
# Load, derates and slew limits
# --------------------------------------------------------------------------
set_load 10 [all_outputs]

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_*]

set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Link layer
set link_inputs  [get_ports {lk_flit lk_sb lk_valid}]
set link_outputs [get_ports lk_credit]
set_input_delay  {*}$outside -min 0   $link_inputs
set_input_delay  {*}$outside -max 400 $link_inputs
set_output_delay {*}$outside -min 0   $link_outputs
set_output_delay {*}$outside -max 400 $link_outputs

# Crossbar and allocator
set crossbar_inputs  [get_ports xb_grant]
set crossbar_outputs [get_ports {xb_flit xb_sb xb_valid xb_req xb_req_route xb_req_tail}]
set_input_delay  {*}$outside -min 0   $crossbar_inputs
set_input_delay  {*}$outside -max 550 $crossbar_inputs
set_output_delay {*}$outside -min 0   $crossbar_outputs
set_output_delay {*}$outside -max 500 $crossbar_outputs

# Congestion broadcast
set congestion_inputs [get_ports {cg_data cg_slot cg_valid}]
set_input_delay  {*}$outside -min 0   $congestion_inputs
set_input_delay  {*}$outside -max 550 $congestion_inputs

# Reset and test
set control_inputs [get_ports {rst_n scan_en scan_in}]
set test_outputs   [get_ports scan_out]
set_input_delay  {*}$outside -min 0   $control_inputs
set_input_delay  {*}$outside -max 400 $control_inputs
set_output_delay {*}$outside -min 0   $test_outputs
set_output_delay {*}$outside -max 400 $test_outputs
