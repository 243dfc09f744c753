# ------------------------------------------------------------------------------
# place_around_slices.tcl : global placement around the fixed slices
# ------------------------------------------------------------------------------

# The slices stand FIRM, which the placer treats as fixed, so the rest of the
# logic is placed again around them from where it stands.
global_placement \
    -incremental \
    -density $::env(PLACE_DENSITY) \
    -routability_driven \
    -timing_driven

estimate_parasitics -placement
report_worst_slack -max -digits 1
