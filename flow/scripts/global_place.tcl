# ------------------------------------------------------------------------------
# global_place.tcl : steps after the first global placement
# ------------------------------------------------------------------------------

# The first placement is kept, so that slice geometry can be tried on it alone
write_db $::env(RESULTS_DIR)/3_3_place_gp_first.odb

foreach script $::env(PLACE_STEPS) {
    source $script
}
