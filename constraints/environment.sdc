# ==========================================================================
# environment.sdc : drive, load, derates and slew limits
# ==========================================================================

# --------------------------------------------------------------------------
# Drive and load
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05

# The macros have a typical view only, so their delays carry 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_*]

# --------------------------------------------------------------------------
# Slew limits
# --------------------------------------------------------------------------
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]
