# ==========================================================================
# eco.mk : hold and transition ECO on the final layout
# ==========================================================================

ECO_BUILD   := build/$(DESIGN)_eco
ECO_SCRIPTS := eco/ipu_eco.tcl eco/margins.sdc
ECO_CORNERS := ss ff
ECO_STREAM  := $(ECO_BUILD)/gds/$(DESIGN)

# The base's database and parasitics are inputs of the stamp only. As make
# prerequisites they would send make down the base's stages to rebuild them.
ECO_INPUTS  := $(BUILD)/final.odb $(ECO_CORNERS:%=$(BUILD)/views/$(DESIGN)_%.spef) \
               $(ECO_SCRIPTS) $(SETTINGS) $(CONSTRAINTS)

.PHONY: eco eco-trial

eco: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef $(ECO_BUILD)/views/$(DESIGN).v

# --------------------------------------------------------------------------
# ECO stage
# --------------------------------------------------------------------------

$(ECO_BUILD)/eco.stamp: FORCE
	@$(STAMP) $@ $(ECO_INPUTS) -- "$$(openroad -version)"

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def &: $(ECO_BUILD)/eco.stamp
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) ECO_BASE_DIR=$(BUILD) ECO_STOP= \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/eco.log eco/ipu_eco.tcl

# The same stage up to global routing of the touched nets
eco-trial: $(ECO_BUILD)/before_route.odb

$(ECO_BUILD)/before_route.odb: $(ECO_BUILD)/eco.stamp
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) ECO_BASE_DIR=$(BUILD) ECO_STOP=before_route \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/eco_trial.log eco/ipu_eco.tcl

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

$(ECO_BUILD)/def.stamp: $(ECO_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final.odb flow/views.tcl $(SETTINGS) -- "$$(openroad -version)"

$(ECO_STREAM).def $(ECO_STREAM).lefs &: $(ECO_BUILD)/def.stamp
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) VIEW=def $(OPENROAD) -log $(ECO_BUILD)/logs/def.log flow/views.tcl

$(ECO_BUILD)/gds.stamp: $(ECO_STREAM).def FORCE
	@$(STAMP) $@ $(ECO_STREAM).def $(ECO_STREAM).lefs flow/gds.py \
	  -- "$$($(PYTHON) -c 'import klayout; print(klayout.__version__)')"

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@status=0; \
	$(PYTHON) flow/gds.py --design $(DESIGN) --def $(ECO_STREAM).def --lefs $(ECO_STREAM).lefs \
	  --platform $(PLATFORM_DIR) --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 || status=$$?; \
	grep -E '^gds.py|ERROR' $(ECO_BUILD)/logs/gds.log; \
	exit $$status

# --------------------------------------------------------------------------
# Parasitics, LEF abstract and netlists
# --------------------------------------------------------------------------

$(ECO_BUILD)/spef.stamp: $(ECO_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final.odb flow/extract.tcl $(SETTINGS) -- "$$(openroad -version)"

$(ECO_BUILD)/final.spef: $(ECO_BUILD)/spef.stamp
	@mkdir -p $(ECO_BUILD)/logs
	EXTRACT_DB=$(ECO_BUILD)/final.odb EXTRACT_SPEF=$@ \
	  $(OPENROAD) -log $(ECO_BUILD)/logs/extract.log flow/extract.tcl

$(ECO_BUILD)/abstract.stamp: $(ECO_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/final.odb flow/views.tcl $(SETTINGS) -- "$$(openroad -version)"

$(ECO_BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).v $(ECO_BUILD)/views/$(DESIGN)_pg.v &: \
    $(ECO_BUILD)/abstract.stamp
	@mkdir -p $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) VIEW=abstract $(OPENROAD) -log $(ECO_BUILD)/logs/abstract.log flow/views.tcl
