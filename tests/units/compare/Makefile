# ------------------------------------------------------------------------------
# Makefile : compare unit test
# ------------------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/units/compare
SEED    ?= 1
THREADS ?= 2

SOURCES := $(addprefix $(ROOT)/,$(shell cat files.f))

.PHONY: all vectors clean

all: $(BUILD)/sim.log

vectors: $(BUILD)/stim.hex

$(BUILD)/stim.hex: gen_vectors.py $(ROOT)/model/psa_model.py
	python3 gen_vectors.py $(BUILD) --seed $(SEED)

$(BUILD)/obj/compare_tb: $(SOURCES) files.f
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(THREADS) -Wno-fatal \
	    --top-module compare_tb -Mdir $(BUILD)/obj -o compare_tb $(SOURCES)

# The run passes only if the simulator exits cleanly and its last line is
# BENCH PASS.
$(BUILD)/sim.log: $(BUILD)/obj/compare_tb $(BUILD)/stim.hex
	cd $(ROOT) && $(BUILD)/obj/compare_tb +vectors=$(BUILD) > $@.tmp 2>&1 \
	    || { cat $@.tmp; exit 1; }
	grep -v '^- ' $@.tmp | tail -n 1 | grep -qx 'BENCH PASS' || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E '^(checked|BENCH)' $@

clean:
	rm -rf $(BUILD)
