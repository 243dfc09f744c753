# ------------------------------------------------------------------------------
# check_port_skew.tcl : clock arrival spread at the port registers
# ------------------------------------------------------------------------------

# One corner and mode a session, from the project's root:
#   CHECK_CORNER=slow|typical|fast CHECK_MODE=func|shift openroad -exit scripts/check_port_skew.tcl

set limit_ps  30.0
set target_ps 15.0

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
set ::clock_tree_built 1
read_sdc $sdc
report_wns > /dev/null

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers that take a dig_ or res_ input through logic alone, and registers
# that drive a dig_ or res_ output
set inputs {}
set outputs {}
foreach port [get_ports {dig_* res_*}] {
  if { [get_property $port direction] == "input" } {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
if { [llength $inputs] == 0 || [llength $outputs] == 0 } {
  error "check_port_skew: no dig_ or res_ ports"
}

set register_clock [dict create]
set clock_pin_owner [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  dict set register_clock $name $pin
  dict set clock_pin_owner [get_full_name $pin] $name
}
set clock_pins [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if { [dict exists $register_clock $name] } {
    dict set clock_pins $name [dict get $register_clock $name]
  }
}
foreach object [get_fanin -to $outputs -startpoints_only -flat] {
  set pin_name [get_full_name $object]
  if { [dict exists $clock_pin_owner $pin_name] } {
    dict set clock_pins [dict get $clock_pin_owner $pin_name] $object
  }
}
if { [dict size $clock_pins] == 0 } {
  error "check_port_skew: no port registers found"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set arrivals [dict create]
set unclocked {}
dict for {name pin} $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    lappend unclocked $name
  } else {
    dict set arrivals $name $arrival
  }
}
foreach name [lrange $unclocked 0 9] {
  puts "check_port_skew: no clock arrives at $name"
}

set failed [expr { [llength $unclocked] > 0 }]
if { [dict size $arrivals] > 0 } {
  set values [dict values $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  set worst_name ""
  set worst 0.0
  set over_target 0
  set over_limit {}
  dict for {name arrival} $arrivals {
    set deviation [expr { abs($arrival - $mean) }]
    if { $deviation > $worst } {
      set worst $deviation
      set worst_name $name
    }
    if { $deviation > $target_ps } {
      incr over_target
    }
    if { $deviation > $limit_ps } {
      lappend over_limit [format "%s %.1f ps" $name [expr { $arrival - $mean }]]
    }
  }
  puts [format "check_port_skew: %s %s, %d port registers, insertion delay mean %.1f ps, from %.1f to %.1f ps" \
    $mode $corner [dict size $arrivals] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts [format "check_port_skew: largest deviation %.1f ps at %s" $worst $worst_name]
  puts [format "check_port_skew: %d registers beyond the %.0f ps target, %d beyond the %.0f ps limit" \
    $over_target $target_ps [llength $over_limit] $limit_ps]
  foreach item [lrange $over_limit 0 9] {
    puts "check_port_skew: beyond the limit: $item"
  }
  if { [llength $over_limit] > 0 } {
    set failed 1
  }
}

if { $failed } {
  puts "check_port_skew: FAIL"
  exit 1
}
puts "check_port_skew: PASS"
