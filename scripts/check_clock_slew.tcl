# ------------------------------------------------------------------------------
# check_clock_slew.tcl : slew at every pin of the clock tree
# ------------------------------------------------------------------------------

# One corner and mode a session, from the project's root:
#   CHECK_CORNER=slow|typical|fast CHECK_MODE=func|shift openroad -exit scripts/check_clock_slew.tcl

set corner [expr { [info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow" }]
set mode [expr { [info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func" }]
set results [expr { [info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : "build/flow/results/asap7/pomelo_psa/base" }]
set stage [expr { [info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_eco" }]
set sdc [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc" }]
set process [dict get {slow SS typical TT fast FF} $corner]

# ------------------------------------------------------------------------------
# Final layout at one corner
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram_256x128}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT RVT} {
  foreach family {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                  SIMPLE_%s_nldm_211120.lib.gz SEQ_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family ${vt}_$process]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $results/$stage.def
read_spef $results/$stage.spef

# The SDC's clock-path slew limits are noted as it is read
set ::clock_path_limits {}
rename set_max_transition check_set_max_transition
proc set_max_transition { args } {
  if { [lsearch -exact $args -clock_path] >= 0 } {
    set values [lsearch -all -inline -not -glob $args -*]
    lappend ::clock_path_limits [list [lindex $values 0] [lrange $values 1 end]]
  }
  uplevel 1 [list check_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
rename set_max_transition {}
rename check_set_max_transition set_max_transition
report_wns > /dev/null

# ------------------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------------------

set limit ""
foreach entry $::clock_path_limits {
  set value [lindex $entry 0]
  if { $limit == "" || $value < $limit } {
    set limit $value
  }
}

set pins 0
set worst 0.0
set worst_pin ""
set over {}
foreach net [sta::find_all_clk_nets] {
  set sta_net [get_nets -quiet [$net getName]]
  if { $sta_net == "" } {
    error "check_clock_slew: clock net [$net getName] is not in the timing graph"
  }
  foreach pin [get_pins -of_objects $sta_net] {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      error "check_clock_slew: no slew at [get_full_name $pin]"
    }
    incr pins
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if { $limit != "" && $slew > $limit } {
      lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
    }
  }
}
if { $pins == 0 } {
  error "check_clock_slew: no clock tree pins found"
}

puts [format "check_clock_slew: %s %s, %d clock tree pins, worst slew %.1f ps at %s" \
  $mode $corner $pins $worst $worst_pin]
if { $limit == "" } {
  puts "check_clock_slew: $sdc sets no clock-path slew limit, so the worst slew is only reported"
  puts "check_clock_slew: PASS"
  exit 0
}
puts [format "check_clock_slew: clock-path limit %.1f ps, %d pins over it" $limit [llength $over]]
foreach item [lrange $over 0 19] {
  puts "check_clock_slew: over the limit: $item"
}
if { [llength $over] > 0 } {
  puts "check_clock_slew: FAIL"
  exit 1
}
puts "check_clock_slew: PASS"
