# ==========================================================================
# scan.mk : scan shift simulation of the placed or final netlist
# ==========================================================================

# The placed database is simulated unless SCAN_DB names another
SCAN_DB ?=

.PHONY: scan-shift

scan-shift: $(if $(SCAN_DB),,$(BUILD)/3_place.odb)
	SCAN_DB=$(SCAN_DB) scripts/scan_shift.sh
