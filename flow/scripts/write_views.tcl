# ------------------------------------------------------------------------------
# write_views.tcl : hand-off views of the routed block
# ------------------------------------------------------------------------------

# Run in the flow's environment with CORNERS holding one corner, so that each
# timing view carries that corner's delays alone. VIEWS_SDC names the
# constraints, VIEWS_SDC_NAME the file they are written to and VIEWS_DIR the
# output. With VIEWS_CONSTRAINTS_ONLY=1 the session writes the constraints
# alone.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The constraints are read from the project, so that the flow's results are
# only read
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "7_eco"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner [lindex $::env(CORNERS) 0]
set views $::env(VIEWS_DIR)
set constraints_only [expr {[info exists ::env(VIEWS_CONSTRAINTS_ONLY)] && $::env(VIEWS_CONSTRAINTS_ONLY)}]

# Timing model
if {!$constraints_only} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    write_timing_model -scene $corner $views/pomelo_psa_$corner.lib
}

# Abstract and netlist, once
if {!$constraints_only && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pomelo_psa.lef
    write_verilog $views/pomelo_psa.v
}

# Constraints, with the reference pins chosen at SS
if {$corner eq "slow"} {
    write_sdc $views/$::env(VIEWS_SDC_NAME)
}
