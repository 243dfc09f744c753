# ------------------------------------------------------------------------------
# write_views.tcl : hand-off views of the routed block
# ------------------------------------------------------------------------------

# Run in the flow's environment with CORNERS holding one corner, so that each
# timing view carries that corner's delays alone. VIEWS_DIR names the output.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb views.sdc

set corner [lindex $::env(CORNERS) 0]
read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef

# Timing model
write_timing_model -scene $corner $::env(VIEWS_DIR)/pomelo_psa_$corner.lib

# Abstract, netlist and constraints, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/pomelo_psa.lef
    write_verilog $::env(VIEWS_DIR)/pomelo_psa.v
    write_sdc $::env(VIEWS_DIR)/pomelo_psa.sdc
}
