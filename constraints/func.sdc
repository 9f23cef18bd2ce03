# ==========================================================================
# func.sdc : mission mode at 1.0 GHz
# ==========================================================================

# Mission mode holds the scan enable low. The flow leaves it free, so that
# shift paths get hold repair as well.
set_case_analysis 0 [get_ports scan_en]

source constraints/core.sdc
