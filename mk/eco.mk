# ==========================================================================
# eco.mk : hold and transition ECO on the final layout
# ==========================================================================

ECO_BUILD   := build/$(DESIGN)_eco
ECO_SCRIPTS := eco/ipu_eco.tcl eco/ipu_eco_swap.tcl eco/margins.sdc flow/extract.tcl
ECO_CORNERS := ss ff

# The base's database and parasitics are inputs of the stamp only. As make
# prerequisites they would send make down the base's stages to rebuild them.
ECO_INPUTS  := $(BUILD)/final.odb $(ECO_CORNERS:%=$(BUILD)/views/$(DESIGN)_%.spef) \
               $(ECO_SCRIPTS) $(SETTINGS) $(CONSTRAINTS)

.PHONY: eco eco-trial

# GDS and hand-off views have their recipes in views.mk, as the base's
eco: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef eco-views

# --------------------------------------------------------------------------
# ECO stage
# --------------------------------------------------------------------------

$(ECO_BUILD)/eco.stamp: FORCE
	@$(STAMP) $@ $(ECO_INPUTS) -- "$$(openroad -version)"

# Round 1 on the base's layout and parasitics, its routed layout extracted
# in a session of its own, then round 2 on those; round 2's routed layout is
# extracted in turn, and the threshold swaps on it give the final layout
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def &: $(ECO_BUILD)/eco.stamp
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) ECO_BASE_DIR=$(BUILD) ECO_STOP= ECO_ROUND=1 \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/eco_round1.log eco/ipu_eco.tcl
	EXTRACT_DB=$(ECO_BUILD)/round1.odb EXTRACT_SPEF=$(ECO_BUILD)/round1.spef \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/extract_round1.log flow/extract.tcl
	BUILD_DIR=$(ECO_BUILD) ECO_BASE_DIR=$(BUILD) ECO_STOP= ECO_ROUND=2 \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/eco_round2.log eco/ipu_eco.tcl
	EXTRACT_DB=$(ECO_BUILD)/round2.odb EXTRACT_SPEF=$(ECO_BUILD)/round2.spef \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/extract_round2.log flow/extract.tcl
	BUILD_DIR=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/logs/eco_swap.log eco/ipu_eco_swap.tcl

# The same stage up to global routing of the touched nets
eco-trial: $(ECO_BUILD)/before_route.odb

$(ECO_BUILD)/before_route.odb: $(ECO_BUILD)/eco.stamp
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) ECO_BASE_DIR=$(BUILD) ECO_STOP=before_route ECO_ROUND=1 \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/eco_trial.log eco/ipu_eco.tcl

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

$(ECO_BUILD)/spef.stamp: $(ECO_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final.odb flow/extract.tcl $(SETTINGS) -- "$$(openroad -version)"

$(ECO_BUILD)/final.spef: $(ECO_BUILD)/spef.stamp
	@mkdir -p $(ECO_BUILD)/logs
	EXTRACT_DB=$(ECO_BUILD)/final.odb EXTRACT_SPEF=$@ \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/extract.log flow/extract.tcl
