# ------------------------------------------------------------------------------
# config.mk : layout flow settings for pomelo_psa on ASAP7
# ------------------------------------------------------------------------------

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT  := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM        = asap7
export DESIGN_NAME     = pomelo_psa
export DESIGN_NICKNAME = pomelo_psa
export WORK_HOME       = $(PROJECT)/build/flow
export FLOW_SCRIPTS    = $(FLOW_DIR)/scripts

# Fixed thread count and seed, so that a run repeats exactly
export NUM_CORES = 8
export OR_SEED   = 1

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT gives the flip-flops, taps and fill. RVT is loaded for the constraints'
# port drivers and the wrapper's clock gate only, and is barred below.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC

MACRO_NAMES          = fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The SRAM views are typical only; the same view serves both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list outright, so the project's list overrides it.
#   *xp* *x1p*      congestion, as the platform has it
#   SDF* ICG*       scan flip-flops and clock gates are placed by script only
#   DFFHQx4 ...     flip-flops without a scan twin
#   *_R             RVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
    DFFHQx4* DFFLQ* DFFASRHQN* ASYNC_DFF* DHL* DLL* *_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT)/build/synth/pomelo_psa.v
export SDC_FILE            = $(PROJECT)/constraints/func_1500.sdc

# The flow times shift paths too, for hold repair; sign-off holds the scan
# enable in each mode by case analysis.
export SCAN_ENABLE_FREE = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline from the first synthesis of the full RTL (run 01), at 62% of the
# core for cells, taps and macros:
#   standard cells   13,313 um2   87,703 cells
#   banks            14,045 um2   8 x 8.36 x 42 + 8 x 16.72 x 84
#   taps, end caps      270 um2
#   sum              27,628 um2 / 0.62 = 44,561 um2 = 298.5 x 149.3 um at 2:1
# Core sides are multiples of 2.16 um, which rows (0.27), sites (0.054) and
# the M4 track pitch (0.048) all divide: 298.08 x 149.04 um, 62.2%. The die
# adds 2.16 um on every side for the pins.
export CORE_AREA = 2.16 2.16 300.24 151.20
export DIE_AREA  = 0 0 302.40 153.36

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# Every flip-flop becomes a scan flip-flop once the floorplan stands
export FLOORPLAN_STEPS = $(FLOW_SCRIPTS)/scan_swap.tcl

# Rows are cut this far round every macro
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/global_place.tcl

# After the first global placement the slices are fixed at its x positions,
# the rest is placed again around them, and the chains are stitched last so
# that they follow the final places.
export PLACE_STEPS = $(FLOW_SCRIPTS)/slices.tcl \
                     $(FLOW_SCRIPTS)/spares.tcl \
                     $(FLOW_SCRIPTS)/place_around_slices.tcl \
                     $(FLOW_SCRIPTS)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# One module, as the plan derives it (section 13): gates for a changed
# condition or compare, a buffer for a long connection and two scan
# flip-flops of the design's own kind, all on one tie-low cell
export SPARE_CELLS    = INVx2_ASAP7_75t_L:2 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 \
                        AOI21x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 AOI22x1_ASAP7_75t_L:1 \
                        OAI22x1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:1 XNOR2x1_ASAP7_75t_L:1 \
                        BUFx4_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_L:2
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L

# Largest Manhattan distance from a register to the nearest module (um)
export SPARE_MAX_DISTANCE = 43

# Pattern: the band stops follow the pin channels, the west region has a
# staggered lattice (x and y pitch in um) east of the port column, and the
# control units get one more module per share of their registers. Modules
# placed for the APB file clock their first flip-flop from the APB clock.
export SPARE_WEST_PITCH        = 22 25
export SPARE_WEST_MARGIN       = 6.0
export SPARE_CONTROL_UNITS     = u_apb_regs u_window u_compare u_results
export SPARE_CONTROL_REGISTERS = 200
export SPARE_APB_UNIT          = ^u_apb_regs$$

# Pin channels whose mouths stay free of modules, by the bank west of each:
# the two that held the most global-route overflow without spares (run 16).
# A mouth is the band within the clearance of the bank row and the first
# stretch inside the channel (um).
export SPARE_CLEAR_CHANNELS  = g_path[0].u_path.u_compare.g_bank[2].u_bank.u_macro \
                               g_path[1].u_path.u_welford.g_bank[2].u_bank.u_macro
export SPARE_MOUTH_CLEARANCE = 8.0
export SPARE_MOUTH_DEPTH     = 16.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SLVT buffers for a short insertion delay, since the on-chip variation of
# the clock paths grows with it. The builder sizes each level from BUFx12 to
# BUFx24, which took 30 to 40 ps off the tree against BUFx12 alone (run 15).
# A leaf cluster of 24 sinks keeps the clock-pin slew under 60 ps at the
# typical corner. The tool's own skew bound is added in tools/tools.mk.
export CTS_ARGS = -buf_list "BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" \
                  -root_buf BUFx24_ASAP7_75t_SL \
                  -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
                  -repair_clock_nets $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl

# Port budgets follow the built tree, so the constraints are read again
# after it and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export PROJECT_SDC            = $(SDC_FILE)

# Repair aims (ps)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 8

# The ECO's hold repair pads only the ends that miss the margin. The tool's
# own option for it is added in tools/tools.mk.
export ECO_HOLD_ARGS = $(ECO_HOLD_TOOL_ARGS)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl

# The flow's own drop analysis stops at the first supply pin that is cut
# off and then writes no GDS. Sign-off checks the grid and the static drop
# with the workload's power, so the flow leaves both to it.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
