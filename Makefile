# ==========================================================================
# Makefile : build stages of the ipu tile
# ==========================================================================

DESIGN  := ipu
BUILD   := build/$(DESIGN)
THREADS ?= 4
NONMIN_CANDIDATES ?=

export BUILD_DIR := $(BUILD)
export THREADS
export NONMIN_CANDIDATES

STAMP    := scripts/stamp.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# RTL as listed in the design description, else every file in rtl/
DESIGN_FILES := $(shell jq -r '.files[]' design.json 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := $(sort $(wildcard rtl/*.v))
endif
export DESIGN_FILES

SETTINGS    := flow/common.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

.PHONY: all synth floorplan pdn place cts grt route finish report clean FORCE
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

all: finish

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(DESIGN_FILES) flow/synth.tcl $(SETTINGS) \
	  -- "NONMIN_CANDIDATES=$(NONMIN_CANDIDATES)" "$$(yosys -V)"

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/logs
	TMPDIR=/tmp yosys -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl

# --------------------------------------------------------------------------
# Floorplan, power grid and placement
# --------------------------------------------------------------------------
FLOORPLAN_SCRIPTS := flow/floorplan.tcl $(wildcard flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl)
PDN_SCRIPTS       := flow/pdn.tcl
PLACE_SCRIPTS     := flow/place.tcl $(wildcard flow/scan_stitch.tcl)

floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth.v $(FLOORPLAN_SCRIPTS) $(SETTINGS) $(CONSTRAINTS) -- "$$(openroad -version)"

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.stamp: $(BUILD)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/1_floorplan.odb $(PDN_SCRIPTS) $(SETTINGS) -- "$$(openroad -version)"

$(BUILD)/2_pdn.odb: $(BUILD)/pdn.stamp
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/pdn.log flow/pdn.tcl

$(BUILD)/place.stamp: $(BUILD)/2_pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_pdn.odb $(PLACE_SCRIPTS) $(SETTINGS) $(CONSTRAINTS) -- "$$(openroad -version)"

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/place.log flow/place.tcl

# --------------------------------------------------------------------------
# Clock tree, routing and fill
# --------------------------------------------------------------------------
CTS_SCRIPTS   := flow/cts.tcl
GRT_SCRIPTS   := flow/grt.tcl
ROUTE_SCRIPTS := flow/route.tcl
FINISH_SCRIPTS := flow/clock_repair.tcl flow/finish.tcl flow/extract.tcl

cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/final.odb
report: $(BUILD)/reports/final_func.rpt $(BUILD)/reports/final_shift.rpt

$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_place.odb $(CTS_SCRIPTS) $(SETTINGS) $(CONSTRAINTS) -- "$$(openroad -version)"

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/cts.log flow/cts.tcl

$(BUILD)/grt.stamp: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_cts.odb $(GRT_SCRIPTS) $(SETTINGS) $(CONSTRAINTS) -- "$$(openroad -version)"

$(BUILD)/5_grt.odb: $(BUILD)/grt.stamp
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/grt.log flow/grt.tcl

$(BUILD)/route.stamp: $(BUILD)/5_grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_grt.odb $(ROUTE_SCRIPTS) $(SETTINGS) $(CONSTRAINTS) -- "$$(openroad -version)"

$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/route.log flow/route.tcl

# Repair on the routed tile: parasitics of the routed base in a session of
# their own, the clock nets over the clock slew target, parasitics again,
# then repair, routing of the touched nets and fill
$(BUILD)/finish.stamp: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_route.odb $(FINISH_SCRIPTS) $(SETTINGS) $(CONSTRAINTS) -- "$$(openroad -version)"

$(BUILD)/final.odb $(BUILD)/final.def &: $(BUILD)/finish.stamp
	@mkdir -p $(BUILD)/logs
	EXTRACT_DB=$(BUILD)/5_route.odb EXTRACT_SPEF=$(BUILD)/5_route.spef \
	  $(OPENROAD) -log $(BUILD)/logs/extract_route.log flow/extract.tcl
	CLOCK_REPAIR_DB=$(BUILD)/5_route.odb CLOCK_REPAIR_SPEF=$(BUILD)/5_route.spef CLOCK_REPAIR_OUT=$(BUILD)/5_clock.odb \
	  $(OPENROAD) -log $(BUILD)/logs/clock_repair.log flow/clock_repair.tcl
	EXTRACT_DB=$(BUILD)/5_clock.odb EXTRACT_SPEF=$(BUILD)/5_clock.spef \
	  $(OPENROAD) -log $(BUILD)/logs/extract_clock.log flow/extract.tcl
	$(OPENROAD) -log $(BUILD)/logs/finish.log flow/finish.tcl

# Flow timing of the final layout, one session a mode
$(BUILD)/final_spef.stamp: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/final.odb flow/extract.tcl $(SETTINGS) -- "$$(openroad -version)"

$(BUILD)/final.spef: $(BUILD)/final_spef.stamp
	@mkdir -p $(BUILD)/logs
	EXTRACT_DB=$(BUILD)/final.odb EXTRACT_SPEF=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/extract_final.log flow/extract.tcl

$(BUILD)/report_%.stamp: $(BUILD)/final.spef FORCE
	@$(STAMP) $@ $(BUILD)/final.spef flow/final_report.tcl $(CONSTRAINTS) $(SETTINGS) -- "$$(openroad -version)"

$(BUILD)/reports/final_%.rpt: $(BUILD)/report_%.stamp
	@mkdir -p $(BUILD)/reports
	REPORT_MODE=$* $(OPENROAD) -log $@ flow/final_report.tcl > /dev/null

# --------------------------------------------------------------------------
# Other targets
# --------------------------------------------------------------------------
include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)

FORCE:
