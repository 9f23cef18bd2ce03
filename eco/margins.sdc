# ==========================================================================
# margins.sdc : hold uncertainty and data slew of the ECO revision
# ==========================================================================

# Read after the constraints of each mode, whose clock it tightens
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
