# ==========================================================================
# views.mk : GDS and hand-off views of the routed tile
# ==========================================================================

FINAL_ODB    := $(BUILD)/final.odb
VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON       := $(or $(PYTHON_EXE),python3)

VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v \
              $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) \
              $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) \
              $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc)

MODEL_STAMPS      := $(VIEW_CORNERS:%=$(BUILD)/model_%.stamp)
CONSTRAINT_STAMPS := $(VIEW_MODES:%=$(BUILD)/constraints_%.stamp)

.PHONY: gds views

gds: $(BUILD)/final.gds

views: $(VIEW_FILES)

# --------------------------------------------------------------------------
# DEF and GDS
# --------------------------------------------------------------------------

# The DEF, its LEF list and the run-time technology file stay in gds/
STREAM := $(BUILD)/gds/$(DESIGN)

$(BUILD)/def.stamp: $(FINAL_ODB) FORCE
	@$(STAMP) $@ $(FINAL_ODB) flow/views.tcl $(SETTINGS) -- "$$(openroad -version)"

$(STREAM).def $(STREAM).lefs &: $(BUILD)/def.stamp
	@mkdir -p $(BUILD)/logs
	VIEW=def $(OPENROAD) -log $(BUILD)/logs/def.log flow/views.tcl

$(BUILD)/gds.stamp: $(STREAM).def FORCE
	@$(STAMP) $@ $(STREAM).def $(STREAM).lefs flow/gds.py \
	  -- "$$($(PYTHON) -c 'import klayout; print(klayout.__version__)')"

# KLayout's own lines stay in the log, and the script's verdict is printed
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	@mkdir -p $(BUILD)/logs
	@status=0; \
	$(PYTHON) flow/gds.py --design $(DESIGN) --def $(STREAM).def --lefs $(STREAM).lefs \
	  --platform $(PLATFORM_DIR) --out $@ > $(BUILD)/logs/gds.log 2>&1 || status=$$?; \
	grep -E '^gds.py|ERROR' $(BUILD)/logs/gds.log; \
	exit $$status

# --------------------------------------------------------------------------
# LEF abstract and netlists
# --------------------------------------------------------------------------

$(BUILD)/abstract.stamp: $(FINAL_ODB) FORCE
	@$(STAMP) $@ $(FINAL_ODB) flow/views.tcl $(SETTINGS) -- "$$(openroad -version)"

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v &: $(BUILD)/abstract.stamp
	@mkdir -p $(BUILD)/logs
	VIEW=abstract $(OPENROAD) -log $(BUILD)/logs/abstract.log flow/views.tcl

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

$(BUILD)/parasitics.stamp: $(FINAL_ODB) FORCE
	@$(STAMP) $@ $(FINAL_ODB) flow/views.tcl $(SETTINGS) -- "$$(openroad -version)"

$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) &: $(BUILD)/parasitics.stamp
	@mkdir -p $(BUILD)/logs
	VIEW=parasitics $(OPENROAD) -log $(BUILD)/logs/parasitics.log flow/views.tcl

# --------------------------------------------------------------------------
# Timing models and constraints
# --------------------------------------------------------------------------

# One session for each corner and each mode, so that make -j runs them side by side
$(MODEL_STAMPS): $(BUILD)/model_%.stamp: $(VIEWS)/$(DESIGN)_%.spef FORCE
	@$(STAMP) $@ $(FINAL_ODB) $(VIEWS)/$(DESIGN)_$*.spef flow/views_timing.tcl constraints/views.sdc \
	  $(SETTINGS) -- "$$(openroad -version)"

$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib): $(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/model_%.stamp
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=$* $(OPENROAD) -log $(BUILD)/logs/model_$*.log flow/views_timing.tcl

$(CONSTRAINT_STAMPS): $(BUILD)/constraints_%.stamp: $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef FORCE
	@$(STAMP) $@ $(FINAL_ODB) $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef flow/views_timing.tcl \
	  $(CONSTRAINTS) $(SETTINGS) -- "$$(openroad -version)"

$(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc): $(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/constraints_%.stamp
	@mkdir -p $(BUILD)/logs
	VIEW_MODE=$* $(OPENROAD) -log $(BUILD)/logs/constraints_$*.log flow/views_timing.tcl
