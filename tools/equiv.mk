# ------------------------------------------------------------------------------
# equiv.mk : eqcheck proofs of the netlists against the RTL
# ------------------------------------------------------------------------------

EQUIV_BUILD     ?= build/equiv
EQUIV_THREADS   ?= 4
EQUIV_WALL_S    ?= 1800
EQUIV_NETLIST   ?= build/synth/pomelo_psa.v
EQUIV_HINTS     ?= build/synth/hints
EQUIV_RESULTS   ?= build/flow/results/asap7/pomelo_psa/base

# Libraries as synthesis reads them, the macros last
EQUIV_LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS       = $(foreach vt,LVT SLVT RVT,$(foreach family,AO INVBUF OA SIMPLE SEQ, \
                     $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*)))) \
                   $(EQUIV_LIB_DIR)/fakeram7_256x32.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib

EQUIV_PROVE      = python3 tools/equiv/prove.py --build $(EQUIV_BUILD) --threads $(EQUIV_THREADS) \
                   --wall $(EQUIV_WALL_S) $(foreach lib,$(EQUIV_LIBS),--lib $(lib))

# Scan is held off in the layout netlists: the enable is tied low, and the
# chain outputs, which the RTL ties low, are taken off both designs.
EQUIV_SCAN_OFF   = --constant scan_en_i=0 --remove-port scan_out_o

.PHONY: equiv-synth equiv-final equiv-mutant tools-installed

# ------------------------------------------------------------------------------
# Installed tools
# ------------------------------------------------------------------------------

tools-installed:
	@status=0; \
	for command in gatesyn laypnr poppy eqcheck; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------

equiv-synth: $(EQUIV_NETLIST)
	$(EQUIV_PROVE) --name synth --netlist $(EQUIV_NETLIST) --hints $(EQUIV_HINTS)

# A copy with one XOR of the register file turned into an XNOR must be
# found different
equiv-mutant: $(EQUIV_NETLIST)
	python3 tools/equiv/mutate.py --netlist $(EQUIV_NETLIST) --out $(EQUIV_BUILD)/mutant.v
	$(EQUIV_PROVE) --name mutant --netlist $(EQUIV_BUILD)/mutant.v --hints $(EQUIV_HINTS) --expect different

# ------------------------------------------------------------------------------
# Last netlist of the layout flow
# ------------------------------------------------------------------------------

# The ECO netlist when the flow got that far, else the finished one, else one
# written from the routed database, else from the placed one.
equiv-final:
	@mkdir -p $(EQUIV_BUILD); \
	if [ -f $(EQUIV_RESULTS)/7_eco.v ]; then \
	  netlist=$(EQUIV_RESULTS)/7_eco.v; database=$$netlist; stage="ECO layout"; \
	elif [ -f $(EQUIV_RESULTS)/6_final.v ]; then \
	  netlist=$(EQUIV_RESULTS)/6_final.v; database=$$netlist; stage="finished layout"; \
	elif [ -f $(EQUIV_RESULTS)/5_route.odb ]; then \
	  $(FLOW) 5_route.odb.v > $(EQUIV_BUILD)/route_netlist.log 2>&1 || { tail -20 $(EQUIV_BUILD)/route_netlist.log; exit 1; }; \
	  netlist=$(EQUIV_RESULTS)/5_route.odb.v; database=$(EQUIV_RESULTS)/5_route.odb; stage="routed database"; \
	elif [ -f $(EQUIV_RESULTS)/3_place.odb ]; then \
	  $(FLOW) 3_place.odb.v > $(EQUIV_BUILD)/place_netlist.log 2>&1 || { tail -20 $(EQUIV_BUILD)/place_netlist.log; exit 1; }; \
	  netlist=$(EQUIV_RESULTS)/3_place.odb.v; database=$(EQUIV_RESULTS)/3_place.odb; stage="placed database"; \
	else \
	  echo "equiv-final: no placed, routed or finished layout in $(EQUIV_RESULTS)"; exit 1; \
	fi; \
	echo "equiv-final: netlist of the $$stage, $$netlist"; \
	$(EQUIV_PROVE) --name final --netlist $$netlist --built-from $$database --hints $(EQUIV_HINTS) \
	  $(EQUIV_SCAN_OFF)
