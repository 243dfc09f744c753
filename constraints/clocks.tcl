# ------------------------------------------------------------------------------
# clocks.tcl : clocks, margins and clock crossings of both modes
# ------------------------------------------------------------------------------

# The mode file sets core_period and apb_period (ps) before sourcing this file,
# and grade_period, the functional core period of its speed grade.

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports clk_i]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# apb_clk
# ------------------------------------------------------------------------------

create_clock -name apb_clk -period $apb_period [get_ports apb_pclk_i]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold  8   [get_clocks apb_clk]

# ------------------------------------------------------------------------------
# Built tree
# ------------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist only at the typical corner, so their arcs and checks
# carry 10% at every corner. A hold check takes the early factor, hence 1.10.
foreach macro {fakeram7_256x32 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Crossings between core_clk and apb_clk
# ------------------------------------------------------------------------------

# Configuration and status cross as held words qualified by a request that
# passes a three-flop synchronizer. One core period bounds each word's wires,
# well inside the two destination cycles before the request is seen. The
# functional period of the grade serves in the shift mode too, because the
# wires are the same.
set crossing_bound $grade_period

# Held configuration from the APB file into the core; the request synchronizer
# makes the capture safe, so only the wire delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning; the bound above remains.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Held status from the core into the APB file, qualified the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold between asynchronous clocks has no meaning; the bound above remains.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
