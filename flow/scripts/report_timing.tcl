# ------------------------------------------------------------------------------
# report_timing.tcl : placed timing at the slow corner, by unit
# ------------------------------------------------------------------------------

# Run in the flow's environment: make -f $FLOW_HOME/Makefile run RUN_SCRIPT=...
# with TIMING_DB naming the saved stage (3_place).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB).odb $::env(TIMING_DB).sdc

# A routed stage is timed on extracted parasitics, from a file or
# extracted here, and an earlier one on estimates from the placement
if {[info exists ::env(TIMING_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(TIMING_SPEF)
    }
} elseif {[info exists ::env(TIMING_EXTRACT)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$::env(TIMING_DB).spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# Setup binds at the slow corner and hold at the fast one, so the design's
# worst figures are those of these corners.
set corner slow
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Worst and total negative slack of each check at each corner
proc corner_slack {scene check} {
    set paths [find_timing_paths -path_delay $check -corner $scene -group_path_count 100000 \
        -endpoint_count 1 -slack_max 1000]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "%-5s %-4s worst %8.1f ps  total %10.1f ps  %6d failing" $scene $check $worst $total $failing]
}
foreach scene {slow fast} {
    corner_slack $scene max
    corner_slack $scene min
}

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

report_checks -path_delay max -corner $corner -group_path_count 8 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1
