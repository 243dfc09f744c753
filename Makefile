# ------------------------------------------------------------------------------
# Makefile : synthesis, layout stages, checks and tests of pomelo_psa
# ------------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD        := build
STAMPS       := $(BUILD)/stamps
SYNTH_DIR    := $(BUILD)/synth
NETLIST      := $(SYNTH_DIR)/pomelo_psa.v
FLOW_CONFIG  := $(CURDIR)/flow/config.mk
FLOW_RESULTS := $(CURDIR)/$(BUILD)/flow/results/asap7/pomelo_psa/base
FLOW_LOGS    := $(CURDIR)/$(BUILD)/flow/logs/asap7/pomelo_psa/base
FLOW_REPORTS := $(CURDIR)/$(BUILD)/flow/reports/asap7/pomelo_psa/base
FLOORPLAN_DEF := $(FLOW_RESULTS)/2_floorplan.def
PLACED_DEF   := $(FLOW_RESULTS)/3_place.def

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The stock flow would synthesize again unless its synthesis outputs count
# as up to date, so they are handed to it with -o.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) $(FLOW_VARS) \
       -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place early check-floorplan bench model-test ci FORCE
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so stages rerun on a change of content, never of dates alone.
define stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) /dev/null > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) tools/synth.tcl constraints/*.sdc constraints/*.tcl design.json
FLOORPLAN_INPUTS = flow/config.mk flow/scripts/floorplan.tcl flow/scripts/pins.tcl flow/scripts/macros.tcl \
                   flow/scripts/taps.tcl flow/scripts/pdn.tcl flow/scripts/write_def.tcl constraints/*.sdc constraints/*.tcl
PLACE_INPUTS     = flow/scripts/global_place.tcl flow/scripts/report_timing.tcl

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha256
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/units.txt

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

# Each stage also leaves a DEF of its database for the checks.
floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(NETLIST) $(STAMPS)/floorplan.sha256
	rm -f $(FLOW_RESULTS)/[1-6]_*
	mkdir -p $(FLOW_RESULTS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan
	LAYOUT_DB=$(FLOW_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(PNR_RUN) flow/scripts/write_def.tcl \
	    > $(FLOW_LOGS)/2_floorplan_def.log 2>&1

place: $(PLACED_DEF)

$(PLACED_DEF): $(FLOORPLAN_DEF) $(STAMPS)/place.sha256
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW) place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl TIMING_DB=3_place \
	    > $(FLOW_REPORTS)/3_place_timing.txt 2>&1
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_DEF=$@ $(PNR_RUN) flow/scripts/write_def.tcl \
	    > $(FLOW_LOGS)/3_place_def.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --floorplan-def $(FLOORPLAN_DEF) --def $(PLACED_DEF) \
	    --config flow/config.mk --pdn flow/scripts/pdn.tcl

early: $(PLACED_DEF)
	signoff run signoff/pomelo_psa.toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

model-test:
	python3 model/test_psa_model.py

bench:
	$(MAKE) -f tools/sim.mk bench

ci: model-test check-floorplan early
