# ------------------------------------------------------------------------------
# eco2_timing.tcl : slack through the nets of a metal-only change
# ------------------------------------------------------------------------------

# Run in the flow's environment with TIMING_DB (a saved stage), TIMING_SPEF
# and ECO_NETS, a file with one net a line. The same nets are timed on the
# release and on the change, so that each path that a tap touches is seen
# before and after.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB).odb $::env(TIMING_DB).sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Worst setup at the slow corner and hold at the fast one, through each net
set names [open $::env(ECO_NETS)]
set nets [lsort -unique [split [string trim [read $names]] "\n"]]
close $names
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts [format "eco2_timing: %-36s not in this design" $name]
    continue
  }
  set line [format "eco2_timing: %-36s" $name]
  foreach {check corner} {max slow min fast} {
    set path [find_timing_paths -through $net -path_delay $check -corner $corner -group_path_count 1]
    if {$path eq ""} {
      append line [format "  %s %s %8s" $check $corner "none"]
    } else {
      append line [format "  %s %s %8.1f" $check $corner [get_property $path slack]]
    }
  }
  puts $line
}

# Full paths through the new connections
if {[info exists ::env(ECO_PATHS)]} {
  foreach name [split $::env(ECO_PATHS)] {
    if {[get_nets -quiet $name] eq ""} {
      continue
    }
    report_checks -through [get_nets $name] -path_delay max -corner slow -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
    report_checks -through [get_nets $name] -path_delay min -corner fast -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
