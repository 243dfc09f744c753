# ------------------------------------------------------------------------------
# final_timing.tcl : setup and hold of the final database at both corners
# ------------------------------------------------------------------------------

# The slow-corner step swaps cells back to SLVT, which the ECO's hold check
# at the fast corner has not seen. Both corners are loaded here again with
# the extracted wires, shift paths included, and a negative slack stops the
# flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 7_eco.sdc

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

foreach {kind name} {max setup min hold} {
    set worst [sta::worst_slack_cmd $kind]
    puts [format "final_timing: worst %s slack %.1f ps" $name [expr {$worst * 1e12}]]
    if {$worst < 0} {
        error "final_timing: $name misses by [format %.1f [expr {-$worst * 1e12}]] ps on the final database"
    }
}
