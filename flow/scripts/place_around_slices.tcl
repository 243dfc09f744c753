# ------------------------------------------------------------------------------
# place_around_slices.tcl : global placement around the fixed slices
# ------------------------------------------------------------------------------

# The slices stand FIRM, which the placer treats as fixed, so the rest of the
# logic is placed again around them from where it stands.
#
# The placer fills only the free part of a bin to its target, so a stretch
# whose rows are a share s of fixed slices ends near target + s x (1 - target).
# The Welford slices take 20 to 30% of their stretches and the spare modules
# about 1%, so the target here is 6 points under the flow's and the placer
# runs on to 5% overflow, which keeps every stretch under the floorplan's
# 65%. Cells swell for routability from 75% of the estimated capacity, and
# less steeply than the placer would (coefficient 1.5 against 2). With the
# placer's own strength, from 100%, the stretches beside state pair 4 and
# reference pair A ended at 65.0 to 65.4%; with the stronger swelling of
# release 1.3 (coefficient 3, up to five times a cell) the wire was 5% longer
# and the overflow stayed where it was, in the wires that cross the south band.
global_placement \
    -incremental \
    -density [expr { $::env(PLACE_DENSITY) - 0.06 }] \
    -overflow 0.05 \
    -routability_driven \
    -routability_target_rc_metric 0.75 \
    -routability_inflation_ratio_coef 1.5 \
    -timing_driven

estimate_parasitics -placement
report_worst_slack -max -digits 1
