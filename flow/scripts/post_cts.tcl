# ------------------------------------------------------------------------------
# post_cts.tcl : constraints on the built tree, then timing repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the port registers, which only
# the built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
