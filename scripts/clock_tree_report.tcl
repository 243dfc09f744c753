# ------------------------------------------------------------------------------
# clock_tree_report.tcl : clock tree levels, arrivals and worst paths
# ------------------------------------------------------------------------------

# One corner a session, from the project's root:
#   CHECK_CORNER=slow|fast CHECK_RESULTS=DIR [CHECK_SPEF=FILE] openroad -exit scripts/clock_tree_report.tcl

set corner [expr { [info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow" }]
set stage [expr { [info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_eco" }]
set results [expr { [info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : "build/flow/results/asap7/pomelo_psa/base" }]
set spef [expr { [info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$results/$stage.spef" }]
set path_count [expr { [info exists ::env(CHECK_PATHS)] ? $::env(CHECK_PATHS) : 20 }]
set process [dict get {slow SS typical TT fast FF} $corner]

# ------------------------------------------------------------------------------
# Routed layout at one corner
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram_256x128}

foreach file [list $results/$stage.def $spef] {
  if { ![file exists $file] } {
    error "clock_tree_report: no file $file"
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
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_wns > /dev/null

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Tree walk from clk_i
# ------------------------------------------------------------------------------

# Each clock pin gets the list of tree cells from the port to it. Buffers,
# inverters and clock gates are followed; every other input is a sink.
proc tree_cell_kind { master } {
  if { [string match "ICG*" $master] } {
    return gate
  }
  if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
    return buffer
  }
  return sink
}

# Names are kept without the DEF's escapes, as the timer prints them.
proc plain { name } {
  string map {\\ {}} $name
}

proc timer_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    error "clock_tree_report: the timer has no pin $name"
  }
  return $pin
}

set chain [dict create]
set sta_pin [dict create]
set gate_chain [dict create]
set tree_cells [dict create]
set port_net [[$block findBTerm clk_i] getNet]
set queue [list [list $port_net {}]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue item]
  lassign $item net cells
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set kind [tree_cell_kind [[$inst getMaster] getName]]
    set pin_name "$name/[[$iterm getMTerm] getName]"
    dict set sta_pin $pin_name [timer_pin $iterm]
    if { $kind eq "sink" } {
      dict set chain $pin_name $cells
      continue
    }
    if { $kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK" } {
      continue
    }
    dict set tree_cells $name $kind
    if { $kind eq "gate" } {
      dict set gate_chain $name $cells
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        dict set sta_pin "$name/output" [timer_pin $output]
        lappend queue [list [$output getNet] [concat $cells [list $name]]]
      }
    }
  }
}

# Who placed each tree cell, by its name
proc origin { name } {
  global tree_cells
  if { [dict get $tree_cells $name] eq "gate" } {
    return gate
  }
  if { [regexp {^(bank_clock_|port_clock_delay)} $name] } {
    return script
  }
  if { [regexp {^(clkbuf_|clkload|delaybuf_|cts_)} $name] } {
    return builder
  }
  return repair
}

proc arrival { pin_name side } {
  global sta_pin
  set pin [dict get $sta_pin $pin_name]
  set value [get_property $pin [expr { $side eq "late" ? "arrival_max_rise" : "arrival_min_rise" }]]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

proc output_pin { cell } {
  return "$cell/output"
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

proc summary { label pins } {
  global chain
  set levels {}
  set late {}
  foreach pin $pins {
    lappend levels [llength [dict get $chain $pin]]
    set value [arrival $pin late]
    if { $value ne "" } {
      lappend late $value
    }
  }
  if { [llength $pins] == 0 || [llength $late] == 0 } {
    puts "clock_tree_report: $label has no clocked pin"
    return
  }
  puts [format "clock_tree_report: %-22s %5d pins  levels %2d .. %2d (mean %4.1f)  late arrival %6.1f .. %6.1f ps (mean %6.1f)" \
    $label [llength $pins] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [mean $levels] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [mean $late]]
}

# ------------------------------------------------------------------------------
# Groups of clock pins
# ------------------------------------------------------------------------------

set register_pins {}
set bank_pins {}
dict for {pin cells} $chain {
  if { [string match "*/clk" $pin] } {
    lappend bank_pins $pin
  } else {
    lappend register_pins $pin
  }
}

# Registers that take a dig_ or res_ input through logic alone, and
# registers that drive such an output
set clock_pin_of [dict create]
foreach pin $register_pins {
  dict set clock_pin_of [file dirname $pin] $pin
}
set port_pins [dict create]
foreach pin [get_fanout -from [get_ports -filter "direction == input" {dig_* res_*}] -endpoints_only -flat] {
  set owner [plain [get_full_name [get_cells -of_objects $pin]]]
  if { [dict exists $clock_pin_of $owner] } {
    dict set port_pins [dict get $clock_pin_of $owner] 1
  }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" {dig_* res_*}] -startpoints_only -flat] {
  set owner [plain [get_full_name [get_cells -of_objects $pin]]]
  if { [dict exists $clock_pin_of $owner] } {
    dict set port_pins [dict get $clock_pin_of $owner] 1
  }
}

# A path's own gate and its copies at the leaves
proc path_gate { name } {
  regexp {u_clock_gate\.u_icg$|^path_register_clock_gate_\d+$} $name
}

set path_gates {}
set inferred_gates {}
dict for {gate cells} $gate_chain {
  if { [path_gate $gate] } {
    lappend path_gates "$gate/CLK"
  } else {
    lappend inferred_gates "$gate/CLK"
  }
  dict set chain "$gate/CLK" $cells
}

puts "clock_tree_report: $stage $corner, tree of clk_i"
summary "core_clk registers" $register_pins
summary "port registers" [dict keys $port_pins]
summary "bank clock pins" $bank_pins
summary "path clock gates" $path_gates
summary "inferred clock gates" $inferred_gates

# Registers behind each kind of gate
set behind_path {}
set behind_inferred {}
set ungated {}
foreach pin $register_pins {
  set kind ungated
  foreach cell [dict get $chain $pin] {
    if { [dict get $tree_cells $cell] eq "gate" } {
      set kind [expr { [path_gate $cell] ? "path" : "inferred" }]
    }
  }
  lappend [dict get {ungated ungated path behind_path inferred behind_inferred} $kind] $pin
}
summary "ungated registers" $ungated
summary "behind a path gate" $behind_path
summary "behind inferred gates" $behind_inferred

# ------------------------------------------------------------------------------
# Tree cells by origin
# ------------------------------------------------------------------------------

set counts [dict create]
dict for {cell kind} $tree_cells {
  dict incr counts [origin $cell]
}
dict for {kind count} $counts {
  puts [format "clock_tree_report: %-8s %5d tree cells" $kind $count]
}

# Builder cells that drive one or two pins are balance delays or repeaters
set chained 0
dict for {cell kind} $tree_cells {
  if { [origin $cell] ne "builder" } {
    continue
  }
  set fanout 0
  foreach iterm [[$block findInst $cell] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          incr fanout
        }
      }
    }
  }
  if { $fanout <= 2 } {
    incr chained
  }
}
puts [format "clock_tree_report: builder %5d cells drive one or two pins (balance delays and repeaters)" $chained]
foreach pin $bank_pins {
  set cells [dict get $chain $pin]
  puts [format "clock_tree_report: bank %-60s %2d levels  %6.1f ps  via %s" [file dirname $pin] \
    [llength $cells] [arrival $pin late] [join [lrange $cells end-2 end] " "]]
}
foreach pin [concat $path_gates $inferred_gates] {
  set cells [dict get $chain $pin]
  puts [format "clock_tree_report: gate %-60s %2d levels  %6.1f ps" [file dirname $pin] \
    [llength $cells] [arrival $pin late]]
}

# ------------------------------------------------------------------------------
# Worst setup paths of core_clk
# ------------------------------------------------------------------------------

# Launch and capture clock paths, the last tree cell that they share, and the
# reconvergence credit that the shared part can give (late minus early
# arrival at its output).
proc clock_pin_of_point { pin_name } {
  global chain
  set owner [file dirname $pin_name]
  foreach candidate [list "$owner/CLK" "$owner/clk"] {
    if { [dict exists $chain $candidate] } {
      return $candidate
    }
  }
  return ""
}

# The path objects do not survive later timing queries, so their ends are
# read out first.
set ends {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  if { [get_full_name [$end target_clk]] eq "core_clk" } {
    lappend ends [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
set index 0
foreach item [lrange [lsort -real -index 0 $ends] 0 [expr { $path_count - 1 }]] {
  lassign $item slack start_name end_name
  incr index
  set start_pin [plain $start_name]
  set end_pin [plain $end_name]
  set launch [clock_pin_of_point $start_pin]
  set capture [clock_pin_of_point $end_pin]
  if { $launch eq "" || $capture eq "" } {
    puts [format "clock_tree_report: path %2d slack %6.1f ps  %s -> %s (a port)" $index $slack $start_pin $end_pin]
    continue
  }
  set launch_cells [dict get $chain $launch]
  set capture_cells [dict get $chain $capture]
  set shared 0
  while { $shared < [llength $launch_cells] && $shared < [llength $capture_cells]
          && [lindex $launch_cells $shared] eq [lindex $capture_cells $shared] } {
    incr shared
  }
  set credit 0.0
  set common "clk_i"
  if { $shared > 0 } {
    set common [lindex $launch_cells [expr { $shared - 1 }]]
    set common_pin [output_pin $common]
    set credit [expr { [arrival $common_pin late] - [arrival $common_pin early] }]
  }
  # Hold buffers in a chain ahead of the capturing pin
  set hold_buffers 0
  set point [sta::find_pin $end_name]
  while { 1 } {
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects $point] -filter "direction == output"] {
      set driver $pin
    }
    if { $driver eq "" || ![string match "hold*" [get_full_name [get_cells -of_objects $driver]]] } {
      break
    }
    incr hold_buffers
    set point [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  puts [format "clock_tree_report: path %2d slack %6.1f ps  launch %6.1f ps (%2d levels)  capture %6.1f ps (%2d levels)  shared %2d levels to %s, credit %4.1f ps  hold buffers at the end %d" \
    $index $slack [arrival $launch late] [llength $launch_cells] [arrival $capture early] [llength $capture_cells] \
    $shared $common $credit $hold_buffers]
  puts "clock_tree_report:   from $start_pin to $end_pin"
  if { $index <= 3 } {
    puts "clock_tree_report:   launch arrivals [join [lmap cell $launch_cells {format %.0f [arrival [output_pin $cell] late]}] { }]"
    puts "clock_tree_report:   launch tree  [join $launch_cells { }]"
    puts "clock_tree_report:   capture tree [join $capture_cells { }]"
  }
}

# ------------------------------------------------------------------------------
# Hold buffers and their loads
# ------------------------------------------------------------------------------

set loads [dict create scan 0 data 0 hold 0 logic 0]
set hold_masters [dict create]
set hold_count 0
foreach inst [$block getInsts] {
  if { ![string match "hold*" [$inst getName]] } {
    continue
  }
  incr hold_count
  dict incr hold_masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set load_inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if { [string match "hold*" [$load_inst getName]] } {
        dict incr loads hold
      } elseif { [string match "SDF*" [[$load_inst getMaster] getName]] && $pin eq "SI" } {
        dict incr loads scan
      } elseif { [string match "SDF*" [[$load_inst getMaster] getName]] && $pin eq "D" } {
        dict incr loads data
      } else {
        dict incr loads logic
      }
    }
  }
}
puts [format "clock_tree_report: %d hold buffers, loads: %d scan inputs, %d data inputs, %d hold buffers, %d other inputs" \
  $hold_count [dict get $loads scan] [dict get $loads data] [dict get $loads hold] [dict get $loads logic]]
puts "clock_tree_report: hold cells by kind: [lsort -stride 2 -index 0 $hold_masters]"
puts "clock_tree_report: worst slack, func mode, setup and hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
