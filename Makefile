# ------------------------------------------------------------------------------
# Makefile : synthesis, layout stages, checks and tests of pomelo_psa
# ------------------------------------------------------------------------------

include tools/tools.mk
include tools/equiv.mk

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
SIGNOFF_OUT  := $(BUILD)/signoff

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The stock flow would synthesize again unless its synthesis outputs count
# as up to date, so they are handed to it with -o.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) $(FLOW_VARS) \
       -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# A DEF copy of a saved stage, for the checks and pictures
WRITE_DEF = LAYOUT_DB=$(FLOW_RESULTS)/$(1).odb LAYOUT_DEF=$(FLOW_RESULTS)/$(1).def \
            $(PNR_RUN) flow/scripts/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log 2>&1

.PHONY: all synth floorplan place cts grt route final eco checks check-route early slack bench model-test \
        check-floorplan check-slices check-port-skew check-clock-slew check-vt-share \
        check-utilization check-spares check-grade test-scan test-reset-x test-reset-x-final ci picture function function-1500 id bench-own units ci-function ci-layout \
        signoff views handoff FORCE
all: final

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
FLOORPLAN_INPUTS = flow/config.mk tools/tools.mk flow/scripts/floorplan.tcl flow/scripts/pins.tcl \
                   flow/scripts/macros.tcl flow/scripts/taps.tcl flow/scripts/pdn.tcl \
                   flow/scripts/scan_swap.tcl
PLACE_INPUTS     = flow/scripts/global_place.tcl flow/scripts/slices.tcl flow/scripts/spares.tcl \
                   flow/scripts/place_around_slices.tcl flow/scripts/scan_stitch.tcl
CTS_INPUTS       = flow/scripts/cts.tcl flow/scripts/post_cts.tcl flow/scripts/scan_reorder.tcl
GRT_INPUTS       = flow/scripts/global_route.tcl
ROUTE_INPUTS     = flow/scripts/detail_route.tcl flow/scripts/report_timing.tcl
FINAL_INPUTS     = flow/scripts/final_report.tcl flow/scripts/report_timing.tcl
ECO_INPUTS       = flow/scripts/eco.tcl flow/scripts/eco_slow.tcl flow/scripts/final_timing.tcl

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,grt,$(GRT_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))
$(eval $(call stamp,eco,$(ECO_INPUTS)))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha256
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) constraints/func_1500.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/units.txt

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Every stage keeps its database, and a stage runs again only when its own
# inputs or an earlier stage changed; its results and all later ones are
# removed first.
floorplan: $(FLOW_RESULTS)/2_floorplan.def
place:     $(FLOW_RESULTS)/3_place.def
cts:       $(FLOW_RESULTS)/4_cts.def
grt:       $(FLOW_RESULTS)/5_1_grt.def
route:     $(FLOW_RESULTS)/5_route.def
final:     $(FLOW_RESULTS)/6_final.gds
eco:       $(FLOW_RESULTS)/7_eco.gds

$(FLOW_RESULTS)/2_floorplan.def: $(NETLIST) $(STAMPS)/floorplan.sha256
	rm -f $(FLOW_RESULTS)/[1-6]_* $(FLOW_LOGS)/[1-6]_*
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func_1500.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan
	$(call WRITE_DEF,2_floorplan)

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/2_floorplan.def $(STAMPS)/place.sha256
	rm -f $(FLOW_RESULTS)/[3-6]_* $(FLOW_LOGS)/[3-6]_*
	$(FLOW) place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl TIMING_DB=3_place \
	    > $(FLOW_REPORTS)/3_place_timing.txt 2>&1
	$(call WRITE_DEF,3_place)

$(FLOW_RESULTS)/4_cts.def: $(FLOW_RESULTS)/3_place.def $(STAMPS)/cts.sha256
	rm -f $(FLOW_RESULTS)/[4-6]_* $(FLOW_LOGS)/[4-6]_*
	$(FLOW) cts
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl TIMING_DB=4_cts \
	    > $(FLOW_REPORTS)/4_cts_timing.txt 2>&1
	$(call WRITE_DEF,4_cts)

$(FLOW_RESULTS)/5_1_grt.def: $(FLOW_RESULTS)/4_cts.def $(STAMPS)/grt.sha256
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/5_* $(FLOW_LOGS)/6_*
	$(FLOW) grt
	$(call WRITE_DEF,5_1_grt)

$(FLOW_RESULTS)/5_route.def: $(FLOW_RESULTS)/5_1_grt.def $(STAMPS)/route.sha256
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_*
	$(FLOW) route
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl TIMING_DB=5_route TIMING_EXTRACT=1 \
	    > $(FLOW_REPORTS)/5_route_timing.txt 2>&1
	$(call WRITE_DEF,5_route)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.def $(STAMPS)/final.sha256
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW) finish
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl TIMING_DB=6_final \
	    TIMING_SPEF=$(FLOW_RESULTS)/6_final.spef > $(FLOW_REPORTS)/6_final_timing.txt 2>&1

# ------------------------------------------------------------------------------
# Changes on the routed layout
# ------------------------------------------------------------------------------

# A value of the stock flow's own settings
FLOW_VALUE = $(shell $(FLOW) print-$(1) | sed -n 's/^$(1): //p')

# The stock flow streams 6_final.def only, so its merge script is run here
# on the changed DEF, with the same cell libraries and technology file.
$(FLOW_RESULTS)/7_eco.gds: $(FLOW_RESULTS)/6_final.gds $(STAMPS)/eco.sha256
	rm -f $(FLOW_RESULTS)/7_* $(FLOW_LOGS)/7_*
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_1_eco > /dev/null
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slow.tcl CORNERS=slow SCAN_ENABLE_FREE=0 \
	    VIEWS_SDC=$(CURDIR)/constraints/views_1500.sdc RUN_LOG_NAME_STEM=7_1_eco_slow > /dev/null \
	    || { tail -5 $(FLOW_LOGS)/7_1_eco_slow.log; exit 1; }
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/final_timing.tcl RUN_LOG_NAME_STEM=7_1_final_timing > /dev/null \
	    || { grep '^final_timing' $(FLOW_LOGS)/7_1_final_timing.log; tail -5 $(FLOW_LOGS)/7_1_final_timing.log; exit 1; }
	grep '^final_timing' $(FLOW_LOGS)/7_1_final_timing.log
	$(FLOW) do-klayout_tech do-klayout
	KLAYOUT_CMD=$(call FLOW_VALUE,KLAYOUT_CMD) GDS_ALLOW_EMPTY='$(call FLOW_VALUE,GDS_ALLOW_EMPTY)' \
	    $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=pomelo_psa \
	    -rd in_def=$(FLOW_RESULTS)/7_eco.def -rd in_files="$(call FLOW_VALUE,GDSOAS_FILES)" \
	    -rd seal_file="" -rd out_file=$(FLOW_RESULTS)/7_2_merged.gds -rd tech_file=$(call FLOW_VALUE,OBJECTS_DIR)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/7_2_merge.log 2>&1
	cp $(FLOW_RESULTS)/7_2_merged.gds $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The project's own checks of the final routed design (after the ECO stage),
# each corner and mode of the port skew and clock slew in a session of its own
CHECK_RUN = CHECK_RESULTS=$(FLOW_RESULTS) CHECK_STAGE=$(LAYOUT) $(PNR_RUN)

# The layout that the checks read: the routed layout after the ECO stage
LAYOUT      ?= 7_eco
LAYOUT_GDS   = $(FLOW_RESULTS)/$(LAYOUT).gds
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

# Router violations, errors in the route logs and routed slack not listed
# as pending
check-route: $(FLOW_RESULTS)/5_route.def
	python3 tools/check_route.py --reports $(FLOW_REPORTS) --logs $(FLOW_LOGS)

checks: check-floorplan check-slices check-port-skew check-clock-slew check-vt-share check-utilization check-spares \
        check-grade

check-floorplan: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --floorplan-def $(FLOW_RESULTS)/2_floorplan.def \
	    --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk --pdn flow/scripts/pdn.tcl \
	    --chains $(FLOW_RESULTS)/scan_chains.txt

check-slices: $(LAYOUT_GDS)
	python3 scripts/check_slices.py --sites $(FLOW_RESULTS)/slices.txt --def $(FLOW_RESULTS)/$(LAYOUT).def

check-port-skew: $(LAYOUT_GDS)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CHECK_RUN) scripts/check_port_skew.tcl 2>&1 \
	    | grep '^check_port_skew' || status=1; \
	done; done; exit $$status

check-clock-slew: $(LAYOUT_GDS)
	@status=0; for mode in func shift; do for corner in slow typical fast; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CHECK_RUN) scripts/check_clock_slew.tcl 2>&1 \
	    | grep '^check_clock_slew' || status=1; \
	done; done; exit $$status

check-vt-share: $(LAYOUT_GDS)
	python3 scripts/check_vt_share.py --def $(FLOW_RESULTS)/$(LAYOUT).def

# Every spare module complete, tied and unconnected, and near every register
check-spares: $(LAYOUT_GDS)
	python3 scripts/check_spares.py --def $(FLOW_RESULTS)/$(LAYOUT).def --config flow/config.mk

# The grade's own goal: hold buffers
check-grade: $(LAYOUT_GDS)
	python3 scripts/check_grade.py --def $(FLOW_RESULTS)/$(LAYOUT).def --grt-log $(FLOW_LOGS)/5_1_grt.log

check-utilization: $(FLOW_RESULTS)/2_floorplan.def
	python3 scripts/check_utilization.py --def $(FLOW_RESULTS)/2_floorplan.def --netlist $(NETLIST)

# Picture of the routed cells, banks and pins, without the supply grid
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

picture: $(LAYOUT_GDS)
	LAYOUT_DB=$(FLOW_RESULTS)/$(LAYOUT).odb PICTURE_BOXES=$(FLOW_REPORTS)/picture_boxes.txt \
	    $(PNR_RUN) flow/scripts/picture_boxes.tcl > $(FLOW_LOGS)/picture.log 2>&1
	$(KLAYOUT_PYTHON) flow/scripts/layout_picture.py $(FLOW_REPORTS)/picture_boxes.txt doc/layout.png

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both speed grades judge the one layout: 1.4 GHz and 1.5 GHz
GRADES = pomelo_psa pomelo_psa_1500

early: $(FLOW_RESULTS)/3_place.def
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)-early-$$grade || exit 1; \
	done

# Timing and electrical checks alone, between layouts
slack: $(FLOW_RESULTS)/7_eco.gds
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml --only slack,electrical --out $(SIGNOFF_OUT)-slack-$$grade || exit 1; \
	done

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

model-test:
	python3 model/test_psa_model.py

bench:
	$(MAKE) -f tools/sim.mk sim-rtl

test-scan: $(LAYOUT_GDS)
	$(MAKE) -f tools/dft.mk test-scan FLOW_RESULTS=$(FLOW_RESULTS) SCAN_CHAINS=$(SCAN_CHAINS) \
	    SCAN_NETLIST=$(FLOW_RESULTS)/$(LAYOUT).v SCAN_BUILD=$(BUILD)/scan-$(LAYOUT)

test-reset-x:
	$(MAKE) -f tools/dft.mk test-reset-x

# The same four-state run on the final netlist
test-reset-x-final: $(LAYOUT_GDS)
	$(MAKE) -f tools/dft.mk test-reset-x-netlist RESET_X_NETLIST=$(FLOW_RESULTS)/$(LAYOUT).v

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

# Checks of the sign-off command that need only the sources. Coverage
# joined at RTL freeze.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function:
	signoff run signoff/pomelo_psa.toml --only $(FUNCTION_CHECKS) -j 4 --out $(SIGNOFF_OUT)-function

# The bench again at the 1.5 GHz grade's clock
function-1500:
	signoff run signoff/pomelo_psa_1500.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)-function-1500

# The ID register with one and with two paths, which the bench elaborates
# once only
id:
	$(MAKE) --no-print-directory -f tools/sim.mk sim-id

# The function checks beside the flow through the ECO stage with its checks,
# the spare check, the scan shift simulation and the proof of its netlist
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-function > $(BUILD)/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$function; function_status=$$?; \
	cat $(BUILD)/ci-function.log; \
	echo "ci: layout exit $$layout, function exit $$function_status"; \
	test $$layout -eq 0 && test $$function_status -eq 0

# Benches of their own top: aborts round the readout grant, measurements
# with one path, and the queue, saturation and header latency cases
bench-own:
	$(MAKE) --no-print-directory -f tools/sim.mk sim-grant-abort sim-one-path sim-two-path

# Every unit bench under tests/units, each on its own build
units:
	bash tests/units/run_units.sh

ci-function: model-test units function function-1500 id bench-own

ci-layout: check-floorplan early check-route check-spares test-scan equiv-final

# The whole block to GDS and its hand-off views, the whole sign-off run and
# the project's own checks. The views come first, since sign-off compares
# the committed abstract and pin order with the ones just built.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

# The two grades' runs go side by side, each on four threads, and each
# writes its own folder: build/signoff and build/signoff-1500.
signoff: eco views
	signoff run signoff/pomelo_psa.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(BUILD)/signoff.log 2>&1 & grade_14=$$!; \
	signoff run signoff/pomelo_psa_1500.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)-1500 > $(BUILD)/signoff-1500.log 2>&1 & grade_15=$$!; \
	wait $$grade_14; status_14=$$?; wait $$grade_15; status_15=$$?; \
	tail -n 3 $(BUILD)/signoff.log $(BUILD)/signoff-1500.log; \
	test $$status_14 -eq 0 && test $$status_15 -eq 0
	$(MAKE) --no-print-directory checks test-scan test-reset-x test-reset-x-final

include flow/handoff.mk
