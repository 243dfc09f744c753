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
# 65%. The routability rounds keep the placer's own strength. Stronger
# inflation (from 75% of the estimated capacity, up to five times a cell)
# added 6% of wire in release 1.3 and left the overflow where it was, in the
# wires that cross the south band, not in its cells.
global_placement \
    -incremental \
    -density [expr { $::env(PLACE_DENSITY) - 0.06 }] \
    -overflow 0.05 \
    -routability_driven \
    -timing_driven

estimate_parasitics -placement
report_worst_slack -max -digits 1
