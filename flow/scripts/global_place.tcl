# ------------------------------------------------------------------------------
# global_place.tcl : steps after global placement
# ------------------------------------------------------------------------------

foreach script $::env(PLACE_STEPS) {
    source $script
}
