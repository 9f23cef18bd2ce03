# ==========================================================================
# views.mk : GDS and hand-off views of both revisions
# ==========================================================================

VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON       := $(or $(PYTHON_EXE),python3)

# View set of a revision's build folder
view_files      = $(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).v $(1)/views/$(DESIGN)_pg.v \
                  $(VIEW_CORNERS:%=$(1)/views/$(DESIGN)_%.spef) \
                  $(VIEW_CORNERS:%=$(1)/views/$(DESIGN)_%.lib) \
                  $(VIEW_MODES:%=$(1)/views/$(DESIGN)_%.sdc)

.PHONY: gds views eco-views

gds: $(BUILD)/final.gds

views: $(call view_files,$(BUILD))

eco-views: $(call view_files,$(ECO_BUILD))

# ==========================================================================
# Views of one revision
# ==========================================================================

# Arguments: the revision's build folder, and the constraints that it reads
# after those of each mode. The template is expanded once before make reads
# it, so the recipes' automatic variables and shell dollars are doubled.
define revision_views

# --------------------------------------------------------------------------
# DEF and GDS
# --------------------------------------------------------------------------

# The DEF, its LEF list and the run-time technology file stay in gds/
$(1)/def.stamp: $(1)/final.odb FORCE
	@$(STAMP) $$@ $(1)/final.odb flow/views.tcl $(SETTINGS) -- "$$$$(openroad -version)"

$(1)/gds/$(DESIGN).def $(1)/gds/$(DESIGN).lefs &: $(1)/def.stamp
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) VIEW=def $(OPENROAD) -log $(1)/logs/def.log flow/views.tcl

$(1)/gds.stamp: $(1)/gds/$(DESIGN).def FORCE
	@$(STAMP) $$@ $(1)/gds/$(DESIGN).def $(1)/gds/$(DESIGN).lefs flow/gds.py \
	  -- "$$$$($(PYTHON) -c 'import klayout; print(klayout.__version__)')"

# KLayout's own lines stay in the log, and the script's verdict is printed
$(1)/final.gds: $(1)/gds.stamp
	@mkdir -p $(1)/logs
	@status=0; \
	$(PYTHON) flow/gds.py --design $(DESIGN) --def $(1)/gds/$(DESIGN).def --lefs $(1)/gds/$(DESIGN).lefs \
	  --platform $(PLATFORM_DIR) --out $$@ > $(1)/logs/gds.log 2>&1 || status=$$$$?; \
	grep -E '^gds.py|ERROR' $(1)/logs/gds.log; \
	exit $$$$status

# --------------------------------------------------------------------------
# LEF abstract and netlists
# --------------------------------------------------------------------------

$(1)/abstract.stamp: $(1)/final.odb FORCE
	@$(STAMP) $$@ $(1)/final.odb flow/views.tcl $(SETTINGS) -- "$$$$(openroad -version)"

$(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).v $(1)/views/$(DESIGN)_pg.v &: $(1)/abstract.stamp
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) VIEW=abstract $(OPENROAD) -log $(1)/logs/abstract.log flow/views.tcl

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

$(1)/parasitics.stamp: $(1)/final.odb FORCE
	@$(STAMP) $$@ $(1)/final.odb flow/views.tcl $(SETTINGS) -- "$$$$(openroad -version)"

$(VIEW_CORNERS:%=$(1)/views/$(DESIGN)_%.spef) &: $(1)/parasitics.stamp
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) VIEW=parasitics $(OPENROAD) -log $(1)/logs/parasitics.log flow/views.tcl

# --------------------------------------------------------------------------
# Timing models and constraints
# --------------------------------------------------------------------------

# One session for each corner and each mode, so that make -j runs them side by side
$(VIEW_CORNERS:%=$(1)/model_%.stamp): $(1)/model_%.stamp: $(1)/views/$(DESIGN)_%.spef FORCE
	@$(STAMP) $$@ $(1)/final.odb $(1)/views/$(DESIGN)_$$*.spef flow/views_timing.tcl constraints/views.sdc $(2) \
	  $(SETTINGS) -- "$$$$(openroad -version)"

$(VIEW_CORNERS:%=$(1)/views/$(DESIGN)_%.lib): $(1)/views/$(DESIGN)_%.lib: $(1)/model_%.stamp
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) REVISION_SDC="$(2)" VIEW_CORNER=$$* \
	  $(OPENROAD) -log $(1)/logs/model_$$*.log flow/views_timing.tcl

$(VIEW_MODES:%=$(1)/constraints_%.stamp): $(1)/constraints_%.stamp: \
    $(1)/views/$(DESIGN)_ss.spef $(1)/views/$(DESIGN)_ff.spef FORCE
	@$(STAMP) $$@ $(1)/final.odb $(1)/views/$(DESIGN)_ss.spef $(1)/views/$(DESIGN)_ff.spef flow/views_timing.tcl \
	  $(CONSTRAINTS) $(2) $(SETTINGS) -- "$$$$(openroad -version)"

$(VIEW_MODES:%=$(1)/views/$(DESIGN)_%.sdc): $(1)/views/$(DESIGN)_%.sdc: $(1)/constraints_%.stamp
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) REVISION_SDC="$(2)" VIEW_MODE=$$* \
	  $(OPENROAD) -log $(1)/logs/constraints_$$*.log flow/views_timing.tcl

endef

# --------------------------------------------------------------------------
# Revisions
# --------------------------------------------------------------------------

# ECO_BUILD is set in eco.mk, which make reads before this file. The ECO
# revision's views carry its own hold uncertainty and slew limit.
$(eval $(call revision_views,$(BUILD)))
$(eval $(call revision_views,$(ECO_BUILD),eco/margins.sdc))
