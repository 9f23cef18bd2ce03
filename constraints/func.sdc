# ==========================================================================
# func.sdc : mission mode at 1.0 GHz
# ==========================================================================

# Mission mode holds the scan enable low. The flow SDC leaves it free, and
# the flow's timing repairs (setup and hold) hold it at 0 by case analysis;
# the shift paths get their hold repair there from the checks at the SI
# pins. The electrical repairs run with it free, so that its buffer tree is
# built for slew and capacitance, and so does the post-route repair's step
# for the hold of the paths from the enable itself.
set_case_analysis 0 [get_ports scan_en]

source constraints/core.sdc
