# ------------------------------------------------------------------------------
# dft.mk : Poppy runs of the scan shift and reset tests
# ------------------------------------------------------------------------------

FLOW_RESULTS  ?= build/flow/results/asap7/pomelo_psa/base
SCAN_CHAINS   ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_NETLIST  ?= $(FLOW_RESULTS)/7_eco.v
SCAN_BUILD    ?= build/scan
RESET_X_BUILD ?= build/reset_x
RESET_X_DESIGN ?= design.json
KIT_CELLS      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: test-scan test-reset-x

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
