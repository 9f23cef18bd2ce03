# ==========================================================================
# shift.sdc : scan shift at 100 MHz
# ==========================================================================

# --------------------------------------------------------------------------
# Shift clock
# --------------------------------------------------------------------------
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold  5  [get_clocks shift_clk]

# The scan enable is left free. Its change between shift and capture is
# then timed against the shift clock with the port budget below, at every
# SE pin, clock gate test enable and SRAM enable gate that it drives, and
# the shift paths (scan_en 1) and the capture paths (scan_en 0) are both
# timed at 10 ns.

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
