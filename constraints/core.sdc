# ==========================================================================
# core.sdc : core clock and port budgets, scan enable free
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  5  [get_clocks core_clk]

source constraints/environment.sdc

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
