# ------------------------------------------------------------------------------
# detail_route.tcl : further routing passes while violations remain
# ------------------------------------------------------------------------------

# The router stops once its count no longer falls, and a further call goes
# on from the wires it left. Up to two more calls are made while its report
# still lists violations.
proc route_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set call 1} {$call <= 2} {incr call} {
    set count [route_violations $report]
    if {!$count} {
        break
    }
    puts "detail_route.tcl: $count violations left, routing again"
    detailed_route -output_drc $report -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
}
puts "detail_route.tcl: [route_violations $report] violations left"
