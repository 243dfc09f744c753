# ------------------------------------------------------------------------------
# Makefile : register file and crossing unit test
# ------------------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/units/apb
SEEDS   ?= 1 2 3 4
THREADS ?= 2

SOURCES := $(addprefix $(ROOT)/,$(shell cat files.f))

.PHONY: all clean

all: $(BUILD)/sim.log

$(BUILD)/obj/apb_tb: $(SOURCES) files.f
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module psa_apb_regs_tb -Mdir $(BUILD)/obj -o apb_tb $(SOURCES)

# Every seed must exit cleanly and end on UNIT PASS. Each seed places the
# reset pulses differently from the start state on.
$(BUILD)/sim.log: $(BUILD)/obj/apb_tb
	rm -f $@.tmp
	for seed in $(SEEDS); do \
	    echo "seed $$seed" >> $@.tmp; \
	    $(BUILD)/obj/apb_tb +verilator+seed+$$seed +verilator+rand+reset+2 > $@.run 2>&1 \
	        || { cat $@.run; exit 1; }; \
	    cat $@.run >> $@.tmp; \
	    grep -v '^- ' $@.run | tail -n 1 | grep -qx 'UNIT PASS' || { cat $@.run; exit 1; }; \
	done
	rm -f $@.run
	mv $@.tmp $@
	grep -E '^(seed|checked|UNIT)' $@

clean:
	rm -rf $(BUILD)
