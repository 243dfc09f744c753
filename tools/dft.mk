# ------------------------------------------------------------------------------
# dft.mk : Poppy runs of the scan shift and reset tests
# ------------------------------------------------------------------------------

FLOW_RESULTS    ?= build/flow/results/asap7/pomelo_psa/base
SCAN_CHAINS     ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_NETLIST    ?= $(FLOW_RESULTS)/7_eco.v
SCAN_BUILD      ?= build/scan
RESET_X_BUILD   ?= build/reset_x
RESET_X_DESIGN  ?= design.json
RESET_X_NETLIST ?= $(FLOW_RESULTS)/7_eco.v
RESET_X_THREADS ?= 4
KIT_CELLS        = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: test-scan test-reset-x test-reset-x-netlist

# Scan shift through every chain of the stitched netlist
test-scan:
	python3 tests/scan/gen_scan_tb.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(SCAN_BUILD)
	cd $(SCAN_BUILD) && poppy sim -f files.f --top scan_tb -nospecify

# Four-state RTL run from X: control outputs known after both resets
test-reset-x:
	mkdir -p $(RESET_X_BUILD)
	python3 -c 'import json, sys; files = json.load(open("$(RESET_X_DESIGN)"))["files"]; \
	    print("\n".join(files)) if files else sys.exit("$(RESET_X_DESIGN) lists no RTL files")' \
	    > $(RESET_X_BUILD)/files.f
	ls tb/models/*.sv >> $(RESET_X_BUILD)/files.f
	echo $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(RESET_X_BUILD)/files.f
	echo tests/reset_x/reset_x_tb.sv >> $(RESET_X_BUILD)/files.f
	poppy sim -f $(RESET_X_BUILD)/files.f --top reset_x_tb -nospecify

# The same run on a routed netlist, with the kit's RVT models and the SRAM
# models. Unless RESET_X_BUILD is given, each netlist gets a folder of its own
# beside the RTL run's.
test-reset-x-netlist: RESET_X_BUILD = build/reset_x-$(basename $(notdir $(RESET_X_NETLIST)))
test-reset-x-netlist:
	python3 tests/reset_x/netlist_files.py --netlist $(RESET_X_NETLIST) --out $(RESET_X_BUILD)
	poppy sim -f $(RESET_X_BUILD)/files.f --top reset_x_tb -nospecify \
	    --threads $(RESET_X_THREADS) --build-threads $(RESET_X_THREADS)
