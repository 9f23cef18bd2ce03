# ==========================================================================
# signoff.mk : full build, sign-off run and the project's own checks
# ==========================================================================

# Steps of scripts/signoff.sh, all of them when empty
SIGNOFF_STEPS ?=

.PHONY: signoff

signoff:
	scripts/signoff.sh $(SIGNOFF_STEPS)

# --------------------------------------------------------------------------
# Own checks against planted faults
# --------------------------------------------------------------------------

.PHONY: signoff-faults

# Each case exits 0 only when its check failed on the planted fault
signoff-faults:
	openroad -exit -no_init -threads $(THREADS) tests/cases/cell_budget_faults.tcl
	openroad -exit -no_init -threads $(THREADS) tests/cases/clock_tree_report_faults.tcl
	openroad -exit -no_init -threads $(THREADS) tests/cases/eco_budget_faults.tcl
	tests/cases/eco_limits_faults.sh
	openroad -exit -no_init -threads $(THREADS) tests/cases/eco_changes_faults.tcl
	openroad -exit -no_init -threads $(THREADS) tests/cases/macro_places_faults.tcl
