# ------------------------------------------------------------------------------
# eco_slow.tcl : setup at the slow corner alone, by threshold swaps
# ------------------------------------------------------------------------------

# Run in the flow's environment with CORNERS holding the slow corner alone,
# after eco.tcl. The slow timing view is written in such a session, and there
# the carry arcs of the full adders come out several picoseconds slower than
# with both corners loaded, so a few adder chains that meet setup in the ECO
# miss in the view. They are mended here by threshold swaps only, which keep
# every cell's footprint and therefore the routed wires.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/7_eco.odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/7_eco.spef
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max -digits 1
report_tns -digits 1

# Same aim as the setup repair of eco.tcl
set setup_margin 5
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin

report_worst_slack -max -digits 1
report_clock_min_period -clocks core_clk
set worst [sta::worst_slack_cmd max]
if {$worst < 0} {
    error "eco_slow.tcl: setup misses by [format %.1f [expr {-$worst * 1e12}]] ps at the slow corner after threshold swaps"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/7_eco.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]
