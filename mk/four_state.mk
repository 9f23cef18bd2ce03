# ==========================================================================
# four_state.mk : four-state reset simulation
# ==========================================================================

# The RTL is simulated unless a netlist is named
FOUR_STATE_NETLIST ?=

.PHONY: four-state

four-state:
	scripts/four_state.sh $(FOUR_STATE_NETLIST)
