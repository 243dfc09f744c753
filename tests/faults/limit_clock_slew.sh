#!/bin/sh
# ------------------------------------------------------------------------------
# limit_clock_slew.sh : clock-path slew limit below the tree
# ------------------------------------------------------------------------------

# The constraints set no clock-path limit, so the check has nothing to hold
# the tree to. This one is below the slew that the long clock trunks reach.
printf '\nset_max_transition -clock_path 50 [all_clocks]\n' >> constraints/func.sdc
