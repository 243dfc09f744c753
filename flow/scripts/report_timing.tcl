# ------------------------------------------------------------------------------
# report_timing.tcl : placed timing at the slow corner, by unit
# ------------------------------------------------------------------------------

# Run in the flow's environment: make -f $FLOW_HOME/Makefile run RUN_SCRIPT=...
# with TIMING_DB naming the saved stage (3_place).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB).odb $::env(TIMING_DB).sdc
estimate_parasitics -placement

# Setup binds at the slow corner and hold at the fast one, so the design's
# worst figures are those of these corners.
set corner slow
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Worst slack and failing endpoints by unit, from the endpoint's instance path
proc unit_of {pin} {
    set path [lrange [split [string map {\\ {}} [get_full_name $pin]] ./] 0 end-2]
    if {[regexp {^g_path\[(\d+)\]$} [lindex $path 0] -> index] && [lindex $path 1] eq "u_path"} {
        return "[expr {[llength $path] > 2 ? [lindex $path 2] : "u_path"}] path$index"
    }
    if {[llength $path] && [string match u_* [lindex $path 0]]} {
        return [lindex $path 0]
    }
    return top
}

set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_count 1 -slack_max 0]
set worst {}
set failing {}
foreach path $paths {
    set unit  [unit_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    dict incr failing $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}
puts [format "%-22s %10s %10s" unit worst_ps failing]
foreach unit [lsort [dict keys $worst]] {
    puts [format "%-22s %10.1f %10d" $unit [dict get $worst $unit] [dict get $failing $unit]]
}

report_checks -path_delay max -corner $corner -group_path_count 8 -format full_clock_expanded -fields {fanout cap slew} -digits 1
