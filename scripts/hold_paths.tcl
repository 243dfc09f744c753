# ------------------------------------------------------------------------------
# hold_paths.tcl : worst hold path into each hold-buffered pin
# ------------------------------------------------------------------------------

# One layout and one mode a run, from the project's root:
#   HOLD_ODB=FILE HOLD_SPEF=FILE HOLD_SDC=FILE HOLD_ENDPOINTS=FILE HOLD_OUT=FILE \
#     HOLD_CLOCKS=FILE [HOLD_SEQ_DIR=DIR] openroad -exit scripts/hold_paths.tcl

foreach name {HOLD_ODB HOLD_SPEF HOLD_SDC HOLD_ENDPOINTS HOLD_OUT HOLD_CLOCKS} {
  if { ![info exists ::env($name)] } {
    error "hold_paths: $name is not set"
  }
}
foreach name {HOLD_ODB HOLD_SPEF HOLD_SDC HOLD_ENDPOINTS} {
  if { ![file exists $::env($name)] } {
    error "hold_paths: no file $::env($name)"
  }
}

# ------------------------------------------------------------------------------
# Layout at the fast corner
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set sequential [expr { [info exists ::env(HOLD_SEQ_DIR)] ? $::env(HOLD_SEQ_DIR) : $library }]

suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach family {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                  SIMPLE_%s_nldm_211120.lib.gz} {
    read_liberty $library/asap7sc7p5t_[format $family ${vt}_FF]
  }
  read_liberty $sequential/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeram_256x128} {
  read_liberty $library/$macro.lib
}
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
report_wns > /dev/null

# ------------------------------------------------------------------------------
# Worst hold path into each endpoint
# ------------------------------------------------------------------------------

proc plain { name } {
  string map {\\ {}} $name
}

proc pin_name { pin } {
  if { $pin eq "" || $pin eq "NULL" } {
    return "-"
  }
  plain [get_full_name $pin]
}

# Endpoints come one a line, as inst/pin or a port name
set handle [open $::env(HOLD_ENDPOINTS)]
set endpoints {}
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if { $name eq "" } {
    continue
  }
  if { [string first / $name] >= 0 } {
    set pin [sta::find_pin $name]
  } else {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" || $pin eq "NULL" } {
    error "hold_paths: no pin or port $name"
  }
  lappend endpoints $pin
}
close $handle

# One search for all endpoints is far faster than one for each
set ends [find_timing_paths -path_delay min -to $endpoints -group_path_count [llength $endpoints] \
  -endpoint_path_count 1]
set out [open $::env(HOLD_OUT) w]
puts $out [join {endpoint slack_ps startpoint skew_ps} \t]
foreach end $ends {
  # Properties come in the libraries' unit (ps), path methods in seconds. The
  # path's skew is launch minus capture, which is turned round here.
  puts $out [format "%s\t%.2f\t%s\t%.2f" [pin_name [get_property $end endpoint]] [get_property $end slack] \
    [pin_name [get_property $end startpoint]] [expr { -[$end clk_skew] * 1e12 }]]
}
close $out
puts "hold_paths: [llength $ends] paths to [llength $endpoints] endpoints"

# ------------------------------------------------------------------------------
# Clock arrival at every register
# ------------------------------------------------------------------------------

set out [open $::env(HOLD_CLOCKS) w]
puts $out [join {clock_pin early_ps late_ps} \t]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    continue
  }
  puts $out [format "%s\t%.2f\t%.2f" [pin_name $pin] $early $late]
}
close $out
