# ------------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout, equivalence and simulation tools
# ------------------------------------------------------------------------------

# Synthesis: $(SYNTHESIZE) OUT_DIR SDC RTL_FILES...
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: the flow scripts run on this executable, which takes OpenROAD's
# commands and reads only its own databases.
PNR_EXE   = $(shell command -v laypnr)
FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" ECO_HOLD_TOOL_ARGS="$(ECO_HOLD_TOOL_ARGS)"

# The router's tree builder spends skew on timing unless a bound is given (ps)
CTS_TOOL_ARGS = -max_skew 25

# The router's hold repair also pads ends that meet the margin unless told
# not to, which took 731 buffers in the ECO where 6 served (run 15)
ECO_HOLD_TOOL_ARGS = -hold_missed_only
PNR_RUN   = $(PNR_EXE) -no_init -exit

# Equivalence and simulation
EQUIVALENCE = eqcheck
SIMULATOR   = poppy
