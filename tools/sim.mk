# ------------------------------------------------------------------------------
# sim.mk : testbench runs in Verilator and in Poppy
# ------------------------------------------------------------------------------

# The runs are the plusargs entries of design.json, each with the core clock
# period appended last, as the sign-off command runs them.

SIM_DIR     ?= build/bench
SIM_THREADS ?= 3
SIM_SEED    ?= 1
SIM_PERIOD  ?= 0.714
RTL_LIST    ?= tests/rtl.f

BENCH_QUERY  = python3 -c 'import json, sys; bench = json.load(open("design.json"))["bench"]; print("\n".join(bench[sys.argv[1]]))'
BENCH_FILES  = $(shell $(BENCH_QUERY) files)
BENCH_BINARY = $(SIM_DIR)/verilator/Vpomelo_psa_tb

.PHONY: sim-rtl sim-poppy sim-id

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------

$(BENCH_BINARY): $(RTL_LIST) $(shell grep -v '^//' $(RTL_LIST) | grep -v FLOW_HOME) $(BENCH_FILES) design.json
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-ZERODLY -j $(SIM_THREADS) \
	  --top-module pomelo_psa_tb -Mdir $(SIM_DIR)/verilator \
	  -f $(RTL_LIST) $(BENCH_FILES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/verilator/build.log; exit 1)

# A run passes when the last line that the bench printed is BENCH PASS and
# no line holds BENCH FAIL. Lines that Verilator adds start with "- ".
sim-rtl: $(BENCH_BINARY)
	@status=0; \
	$(BENCH_QUERY) plusargs > $(SIM_DIR)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1 < /dev/null; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	    printf 'pass  %-24s %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf 'FAIL  %-24s %6.2f s  (%s)\n' "$$name" "$$seconds" "$(SIM_DIR)/$$name.log"; \
	    grep 'BENCH FAIL' $(SIM_DIR)/$$name.log | head -5; \
	    status=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Poppy, four-state
# ------------------------------------------------------------------------------

# The list is written with FLOW_HOME expanded and without comments
$(SIM_DIR)/poppy/files.f: $(RTL_LIST) design.json
	mkdir -p $(SIM_DIR)/poppy
	(grep -v '^//' $(RTL_LIST) | sed 's#$${FLOW_HOME}#$(FLOW_HOME)#'; for file in $(BENCH_FILES); do echo $$file; done) > $@

sim-poppy: $(SIM_DIR)/poppy/files.f
	@status=0; \
	$(BENCH_QUERY) plusargs > $(SIM_DIR)/poppy/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top pomelo_psa_tb --seed $(SIM_SEED) --timescale 1ns/1ps \
	    --cache $(SIM_DIR)/poppy/cache $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/$$name.log 2>&1 < /dev/null; \
	  code=$$?; \
	  last=$$(tail -1 $(SIM_DIR)/poppy/$$name.log); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/poppy/$$name.log; then \
	    printf 'pass  %s\n' "$$name"; \
	  else \
	    printf 'FAIL  %s  (%s)\n' "$$name" "$(SIM_DIR)/poppy/$$name.log"; \
	    grep 'BENCH FAIL' $(SIM_DIR)/poppy/$$name.log | head -5; \
	    status=1; \
	  fi; \
	done < $(SIM_DIR)/poppy/runs.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Poppy, ID register for each path count
# ------------------------------------------------------------------------------

# The main bench elaborates the design once with its default parameters, so
# psa_tb_id elaborates it again for each PATHS value. ID_ROOT is the tree that
# holds tests/rtl.f and the bench, for example the patched copy of an ECO.
ID_ROOT  ?= .
ID_PATHS ?= 1 2

sim-id:
	@mkdir -p $(SIM_DIR)/id
	@(grep -v '^//' $(ID_ROOT)/tests/rtl.f | sed 's#^\(rtl\|tb\)/#$(ID_ROOT)/\1/#; s#$${FLOW_HOME}#$(FLOW_HOME)#'; \
	  echo $(ID_ROOT)/tb/psa_tb_id.sv) > $(SIM_DIR)/id/files.f
	@status=0; \
	for paths in $(ID_PATHS); do \
	  poppy sim -f $(SIM_DIR)/id/files.f --top psa_tb_id -GPATHS=$$paths --timescale 1ns/1ps \
	    --cache $(SIM_DIR)/id/cache > $(SIM_DIR)/id/paths$$paths.log 2>&1 < /dev/null; \
	  code=$$?; \
	  last=$$(tail -1 $(SIM_DIR)/id/paths$$paths.log); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/id/paths$$paths.log; then \
	    printf 'pass  PATHS=%s  %s\n' "$$paths" "$$(grep '^PATHS' $(SIM_DIR)/id/paths$$paths.log)"; \
	  else \
	    printf 'FAIL  PATHS=%s  (%s)\n' "$$paths" "$(SIM_DIR)/id/paths$$paths.log"; \
	    grep 'BENCH FAIL' $(SIM_DIR)/id/paths$$paths.log | head -5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Poppy, benches of their own top
# ------------------------------------------------------------------------------

# Each bench elaborates the design as it needs (one path, both paths at their
# defaults, or watching the grant inside it) and binds the path clock gate
# check. RTL_ROOT is the tree whose rtl/ they elaborate, for example a
# patched copy.
RTL_ROOT      ?= .
OWN_UNITS      = tb/psa_tb_pkg.sv tb/psa_tb_apb.sv tb/psa_tb_digitizer.sv tb/psa_tb_stream.sv tb/psa_gate_check.sv
GATE_NETLIST  ?= build/flow/results/asap7/pomelo_psa/base/1_2_yosys.v
GATE_RUNS     ?= +test=workload +test=abort +test=reset_apb

.PHONY: sim-one-path sim-two-path sim-grant-abort sim-gate sim-gate-netlist

# Last line other than the simulator's own notes
own_last = grep -v '^poppy: ' $(1) | tail -1

# $(1) top, $(2) bench file, $(3) folder
define own_bench
	@mkdir -p $(3)
	@(grep -v '^//' $(RTL_LIST) | sed 's#^rtl/#$(RTL_ROOT)/rtl/#; s#$${FLOW_HOME}#$(FLOW_HOME)#'; \
	  for file in $(OWN_UNITS) $(2); do echo $$file; done) > $(3)/files.f
	@start=$$(date +%s.%N); \
	poppy sim -f $(3)/files.f --top $(1) --seed $(SIM_SEED) --timescale 1ns/1ps --cache $(3)/cache \
	  +period_ns=$(SIM_PERIOD) > $(3)/run.log 2>&1 < /dev/null; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$($(call own_last,$(3)/run.log)); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(3)/run.log; then \
	  printf 'pass  %-20s %6.2f s\n' $(1) "$$seconds"; \
	else \
	  printf 'FAIL  %-20s %6.2f s  (%s)\n' $(1) "$$seconds" "$(3)/run.log"; \
	  grep 'BENCH FAIL' $(3)/run.log | head -8; \
	  exit 1; \
	fi
endef

sim-one-path:
	$(call own_bench,psa_one_path_tb,tb/psa_one_path_tb.sv,$(SIM_DIR)/one_path)

# Without +test the bench runs all three tests of the sign-off's entry
sim-two-path:
	$(call own_bench,psa_two_path_tb,tb/psa_two_path_tb.sv,$(SIM_DIR)/two_path)

sim-grant-abort:
	$(call own_bench,psa_grant_abort_tb,tb/psa_grant_abort_tb.sv,$(SIM_DIR)/grant_abort)

# The runs of design.json with the gate check bound, as the sign-off's
# second bench runs them
sim-gate:
	@mkdir -p $(SIM_DIR)/gate
	@(grep -v '^//' $(RTL_LIST) | sed 's#^rtl/#$(RTL_ROOT)/rtl/#; s#$${FLOW_HOME}#$(FLOW_HOME)#'; \
	  for file in $(BENCH_FILES) tb/psa_gate_check.sv; do echo $$file; done) > $(SIM_DIR)/gate/files.f
	@$(BENCH_QUERY) plusargs > $(SIM_DIR)/gate/runs.txt
	@status=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  poppy sim -f $(SIM_DIR)/gate/files.f --top pomelo_psa_tb --seed $(SIM_SEED) --timescale 1ns/1ps \
	    --cache $(SIM_DIR)/gate/cache $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/gate/$$name.log 2>&1 < /dev/null; \
	  code=$$?; \
	  last=$$($(call own_last,$(SIM_DIR)/gate/$$name.log)); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/gate/$$name.log; then \
	    printf 'pass  %s\n' "$$name"; \
	  else \
	    printf 'FAIL  %s  (%s)\n' "$$name" "$(SIM_DIR)/gate/$$name.log"; \
	    grep 'BENCH FAIL' $(SIM_DIR)/gate/$$name.log | head -5; \
	    status=1; \
	  fi; \
	done < $(SIM_DIR)/gate/runs.txt; \
	exit $$status

# The same check on a flat netlist, on the kit's RVT models, where the path
# gates are found by their instance names
sim-gate-netlist:
	python3 tests/reset_x/netlist_files.py --netlist $(GATE_NETLIST) --out $(SIM_DIR)/gate_netlist \
	  --testbench tb/psa_tb_pkg.sv
	@for file in tb/psa_tb_apb.sv tb/psa_tb_digitizer.sv tb/psa_tb_stream.sv tb/pomelo_psa_tb.sv tb/psa_gate_check.sv; do \
	  readlink -f $$file; done >> $(SIM_DIR)/gate_netlist/files.f
	@status=0; \
	for args in $(GATE_RUNS); do \
	  name=$$(echo "$$args" | sed 's/^+//'); \
	  poppy sim -f $(SIM_DIR)/gate_netlist/files.f --top pomelo_psa_tb -nospecify --seed $(SIM_SEED) \
	    --timescale 1ns/1ps --cache $(SIM_DIR)/gate_netlist/cache $$args +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/gate_netlist/$$name.log 2>&1 < /dev/null; \
	  code=$$?; \
	  last=$$($(call own_last,$(SIM_DIR)/gate_netlist/$$name.log)); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/gate_netlist/$$name.log; then \
	    printf 'pass  %s on %s\n' "$$name" "$(notdir $(GATE_NETLIST))"; \
	  else \
	    printf 'FAIL  %s on %s  (%s)\n' "$$name" "$(notdir $(GATE_NETLIST))" "$(SIM_DIR)/gate_netlist/$$name.log"; \
	    grep 'BENCH FAIL' $(SIM_DIR)/gate_netlist/$$name.log | head -5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
