# ==========================================================================
# shift.sdc : scan shift at 100 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Shift clock
# --------------------------------------------------------------------------
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold  5  [get_clocks shift_clk]

# Shift mode holds the scan enable high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 4000 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0    [all_outputs]
set_output_delay {*}$outside -max 4000 [all_outputs]
