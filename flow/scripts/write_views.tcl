# ------------------------------------------------------------------------------
# write_views.tcl : hand-off views of the routed block
# ------------------------------------------------------------------------------

# Run in the flow's environment with CORNERS holding one corner, so that each
# timing view carries that corner's delays alone. VIEWS_SDC names the
# constraints and VIEWS_DIR the output.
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
read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef

# Timing model
write_timing_model -scene $corner $::env(VIEWS_DIR)/pomelo_psa_$corner.lib

# Abstract, netlist and constraints, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/pomelo_psa.lef
    write_verilog $::env(VIEWS_DIR)/pomelo_psa.v
    write_sdc $::env(VIEWS_DIR)/pomelo_psa.sdc
}
