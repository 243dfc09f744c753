# ------------------------------------------------------------------------------
# insertion_delay.tcl : clock arrival at the port registers
# ------------------------------------------------------------------------------

# One corner a session, from the project's root:
#   CHECK_CORNER=slow|typical|fast openroad -exit scripts/insertion_delay.tcl

set corner [expr { [info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow" }]
set stage [expr { [info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_eco" }]
set results [expr { [info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : "build/flow/results/asap7/pomelo_psa/base" }]
set sdc [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/views.sdc" }]
set process [dict get {slow SS typical TT fast FF} $corner]

# ------------------------------------------------------------------------------
# Routed layout at one corner
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram_256x128}

foreach file [list $results/$stage.def $results/$stage.spef] {
  if { ![file exists $file] } {
    error "insertion_delay: no file $file"
  }
}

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
# Port registers by interface
# ------------------------------------------------------------------------------

set register_clock [dict create]
set clock_pin_owner [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  dict set register_clock $name $pin
  dict set clock_pin_owner [get_full_name $pin] $name
}

# Registers that take an input of the group through logic alone, and
# registers that drive an output of the group
proc port_registers { pattern } {
  global register_clock clock_pin_owner
  set inputs {}
  set outputs {}
  foreach port [get_ports $pattern] {
    if { [get_property $port direction] == "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set clock_pins [dict create]
  if { [llength $inputs] > 0 } {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if { [dict exists $register_clock $name] } {
        dict set clock_pins $name [dict get $register_clock $name]
      }
    }
  }
  if { [llength $outputs] > 0 } {
    foreach object [get_fanin -to $outputs -startpoints_only -flat] {
      set pin_name [get_full_name $object]
      if { [dict exists $clock_pin_owner $pin_name] } {
        dict set clock_pins [dict get $clock_pin_owner $pin_name] $object
      }
    }
  }
  return $clock_pins
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The budgets count from the midpoint of the early and late arrival, which
# carry the constraints' 5% derates.
set failed 0
# The APB group leaves out its clock and reset pins.
foreach {group clock pattern} {
  dig   core_clk {dig_*}
  res   core_clk {res_*}
  apb   apb_clk  {apb_psel_i apb_penable_i apb_pwrite_i apb_paddr_i[*] apb_pwdata_i[*] apb_prdata_o[*] apb_pready_o apb_pslverr_o}
} {
  set clock_pins [port_registers $pattern]
  if { [dict size $clock_pins] == 0 } {
    puts "insertion_delay: no port registers of $pattern"
    set failed 1
    continue
  }
  set early {}
  set late {}
  set middle {}
  foreach pin [dict values $clock_pins] {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if { ![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6 } {
      puts "insertion_delay: no clock arrives at [get_full_name $pin]"
      set failed 1
      continue
    }
    lappend early $min
    lappend late $max
    lappend middle [expr { ($min + $max) / 2.0 }]
  }
  if { [llength $middle] == 0 } {
    continue
  }
  puts [format "insertion_delay: %s %-7s %-8s %4d registers, mean %6.1f ps (early %6.1f, late %6.1f), from %6.1f to %6.1f ps" \
    $stage $corner $group [llength $middle] [mean $middle] [mean $early] [mean $late] \
    [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
  if { $clock eq "core_clk" } {
    lappend core_middle {*}$middle
  }
}

if { [info exists core_middle] } {
  puts [format "insertion_delay: %s %-7s %-8s %4d registers, mean %6.1f ps" \
    $stage $corner "dig+res" [llength $core_middle] [mean $core_middle]]
}

# Every flip-flop of each clock, which the constraints' reference follows
foreach {clock} {core_clk apb_clk} {
  set middle {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { ![string match "SDF*" [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if { [string is double -strict $min] && [string is double -strict $max] && abs($max) < 1e6 } {
      lappend middle [expr { ($min + $max) / 2.0 }]
    }
  }
  if { [llength $middle] > 0 } {
    puts [format "insertion_delay: %s %-7s %-8s %4d registers, mean %6.1f ps, from %6.1f to %6.1f ps" \
      $stage $corner $clock [llength $middle] [mean $middle] \
      [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
  }
}

if { $failed } {
  puts "insertion_delay: FAIL"
  exit 1
}
