# ------------------------------------------------------------------------------
# read_views.tcl : hand-off views read as the chip reads them
# ------------------------------------------------------------------------------

# From the project's root, after make views, one part and corner a session:
#   VIEWS_PART=abstract openroad -exit scripts/read_views.tcl
#   VIEWS_PART=model   VIEWS_CORNER=slow|fast sta -exit scripts/read_views.tcl
#   VIEWS_PART=netlist VIEWS_CORNER=slow|fast sta -exit scripts/read_views.tcl
# VIEWS_GRADE names the speed grade by the stem of its SDC in the views and of
# its limits (pomelo_psa_1500 or pomelo_psa).

set part    [expr { [info exists ::env(VIEWS_PART)] ? $::env(VIEWS_PART) : "abstract" }]
set corner  [expr { [info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow" }]
set views   [expr { [info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views" }]
set scratch [expr { [info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/views-check" }]
set grade   [expr { [info exists ::env(VIEWS_GRADE)] ? $::env(VIEWS_GRADE) : "pomelo_psa_1500" }]
set sdc     $views/$grade.sdc
set limits  signoff/$grade.limits.toml
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
set failed 0

proc say { text } {
  puts "read_views: $text"
}

proc fail { text } {
  global failed
  say "FAIL $text"
  set failed 1
}

proc read_text { path } {
  if { ![file exists $path] } {
    error "read_views: no file $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Port bits of the netlist, as {name direction}
proc netlist_ports { path } {
  set ports {}
  foreach line [split [read_text $path] "\n"] {
    if { [regexp {^\s*wire\s} $line] } {
      break
    }
    if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name] } {
      if { $msb eq "" } {
        lappend ports [list $name $direction]
      } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          lappend ports [list "$name\[$bit\]" $direction]
        }
      }
    }
  }
  if { [llength $ports] == 0 } {
    error "read_views: no ports in $path"
  }
  return $ports
}

# Interface of a port, from its prefix
proc port_group { name } {
  if { [regexp {^(dig|res|apb|scan)_} $name -> prefix] } {
    return $prefix
  }
  return other
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if { $part eq "abstract" } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/pomelo_psa.lef
  set master [[ord::get_db] findMaster pomelo_psa]
  if { $master eq "NULL" } {
    error "read_views: the abstract holds no macro pomelo_psa"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  say [format "abstract %s, class %s, %.2f x %.2f um" [$master getName] [$master getType] \
    [expr { $width / double($dbu) }] [expr { $height / double($dbu) }]]

  # Pins against the netlist
  set expected [dict create]
  foreach port [netlist_ports $views/pomelo_psa.v] {
    dict set expected [lindex $port 0] [lindex $port 1]
  }
  set found [dict create]
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if { [$mterm getSigType] in {POWER GROUND} } {
      set shapes 0
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          lappend layers [[$box getTechLayer] getName]
        }
      }
      lappend supplies $name
      say [format "abstract supply %s (%s), %d shapes on %s" $name [$mterm getSigType] $shapes [lsort -unique $layers]]
      continue
    }
    set box [$mterm getBBox]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    dict set found $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $layers]]
  }
  foreach name [dict keys $expected] {
    if { ![dict exists $found $name] } {
      fail "abstract has no pin $name"
    }
  }
  foreach name [dict keys $found] {
    if { ![dict exists $expected $name] } {
      fail "abstract pin $name is no port of the netlist"
    }
  }
  foreach supply {VDD VSS} {
    if { $supply ni $supplies } {
      fail "abstract has no supply pin $supply"
    }
  }

  # Edges and layers: digitizer west on M4, results east on M4, the rest
  # north on M5
  set edges [dict create]
  dict for {name place} $found {
    lassign $place x0 y0 x1 y1 layers
    switch -- [port_group $name] {
      dig     { set want {west M4} }
      res     { set want {east M4} }
      default { set want {north M5} }
    }
    set side [expr { $x0 == 0 ? "west" : $x1 == $width ? "east" : $y1 == $height ? "north" : $y0 == 0 ? "south" : "inside" }]
    dict lappend edges $side $name
    if { [list $side $layers] ne $want } {
      fail "abstract pin $name on $side $layers, not $want"
    }
  }
  dict for {side names} $edges {
    say [format "abstract %-5s edge, %3d pins" $side [llength $names]]
  }

  # Digitizer order from the south: pin 38c + position of channel c
  set widths {data_i 24 frac_i 12 trig_i 1 trig_en_o 1}
  set order {}
  dict for {name place} $found {
    if { [port_group $name] eq "dig" } {
      lappend order [list [lindex $place 1] $name]
    }
  }
  set position 0
  foreach item [lsort -integer -index 0 $order] {
    set channel [expr { $position / 38 }]
    set offset [expr { $position % 38 }]
    if { $offset < 24 } {
      set want "dig_data_i\[[expr { 24 * $channel + $offset }]\]"
    } elseif { $offset < 36 } {
      set want "dig_frac_i\[[expr { 12 * $channel + $offset - 24 }]\]"
    } elseif { $offset == 36 } {
      set want "dig_trig_i\[$channel\]"
    } else {
      set want "dig_trig_en_o\[$channel\]"
    }
    if { [lindex $item 1] ne $want } {
      fail "digitizer pin $position from the south is [lindex $item 1], not $want"
    }
    incr position
  }
  say "abstract digitizer order checked on $position pins"

  # Obstructions
  set obstructed [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructed [[$box getTechLayer] getName] \
      [expr { [$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height }]
  }
  dict for {layer whole} $obstructed {
    say [format "abstract obstruction on %-6s %s" $layer [expr { 0 in $whole ? "in part" : "over the whole outline" }]]
  }
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

if { $part eq "model" } {
  read_liberty $views/pomelo_psa_$corner.lib

  # A wrapper that brings every port of the netlist out to a port of its own
  set ports [netlist_ports $views/pomelo_psa.v]
  set buses [dict create]
  foreach port $ports {
    lassign $port name direction
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
      dict set buses $base direction $direction
      dict lappend buses $base bits $bit
    } else {
      dict set buses $name direction $direction
      dict set buses $name bits {}
    }
  }
  file mkdir $scratch
  set wrapper [open $scratch/pomelo_psa_wrapper.v w]
  puts $wrapper "module pomelo_psa_wrapper ([join [dict keys $buses] {, }]);"
  set connections {}
  dict for {base info} $buses {
    set bits [dict get $info bits]
    set range [expr { [llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : "" }]
    puts $wrapper "  [dict get $info direction] $range$base;"
    lappend connections ".$base\($base\)"
  }
  puts $wrapper "  pomelo_psa u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $scratch/pomelo_psa_wrapper.v
  link_design pomelo_psa_wrapper

  # Clocks at the periods of the grade's constraints
  set periods [dict create]
  foreach line [split [read_text $sdc] "\n"] {
    if { [regexp {^create_clock -name (\S+) -period ([\d.]+)} $line -> clock period] } {
      dict set periods $clock $period
    }
  }
  foreach clock {core_clk apb_clk} {
    if { ![dict exists $periods $clock] } {
      error "read_views: $sdc creates no clock $clock"
    }
  }
  set core_period [expr { double([dict get $periods core_clk]) }]
  create_clock -name core_clk -period $core_period [get_ports clk_i]
  create_clock -name apb_clk -period [dict get $periods apb_clk] [get_ports apb_pclk_i]

  # Every data port has its checks or its clock-to-output arc. The two low
  # address bits are unread, since the register map is word aligned.
  set clocks {dig clk_i res clk_i apb apb_pclk_i}
  set unread {apb_paddr_i[0] apb_paddr_i[1]}
  set counted [dict create]
  foreach port $ports {
    lassign $port name direction
    set pin [get_pins -quiet "u_block/$name"]
    if { [llength $pin] == 0 } {
      fail "model has no pin $name"
      continue
    }
    set group [port_group $name]
    if { ![dict exists $clocks $group] || $name in [list apb_pclk_i apb_presetn_i {*}$unread] } {
      continue
    }
    set clock_pin [get_pins "u_block/[dict get $clocks $group]"]
    with_output_to_variable text [list report_edges -from $clock_pin -to $pin]
    set kinds [lsort -unique [regexp -all -inline {setup|hold|Reg Clk to Q} $text]]
    set want [expr { $direction eq "input" ? {hold setup} : {{Reg Clk to Q}} }]
    if { $kinds ne $want } {
      fail "model arcs of $name from [get_name $clock_pin]: [expr { [llength $kinds] ? $kinds : "none" }]"
      continue
    }
    dict incr counted $group
  }
  dict for {group count} $counted {
    say "model $corner $group: $count ports with their arcs"
  }

  # Arcs of a few ports, as the timing tool lists them (ps)
  foreach {clock name} {clk_i dig_data_i[0] clk_i dig_trig_i[0] clk_i dig_trig_en_o[0]
                        clk_i res_tready_i clk_i res_tvalid_o clk_i res_tdata_o[0]
                        apb_pclk_i apb_pwdata_i[0] apb_pclk_i apb_prdata_o[0]} {
    with_output_to_variable text [list report_edges -from [get_pins u_block/$clock] -to [get_pins u_block/$name]]
    foreach line [split [string trim $text] "\n"] {
      say "model $corner arc $line"
    }
  }

  # The integrating level checks the model's own minimum period on each clock
  with_output_to_variable text [list report_check_types -min_period -verbose]
  if { ![regexp {u_block/clk_i\s+[\d.]+\s+period\s+-?([\d.]+)\s+min period} $text -> minimum] } {
    fail "model $corner gives clk_i no minimum period"
  } else {
    say [format "model %s clk_i minimum period %s ps against %.1f ps of %s.sdc" $corner $minimum $core_period $grade]
    if { $minimum > $core_period } {
      fail "model $corner minimum period $minimum ps over the clock period $core_period ps"
    }
  }
  if { [regexp {VIOLATED} $text] } {
    fail "model $corner minimum period over the clock period"
  }
}

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

if { $part eq "netlist" } {
  foreach vt {LVT SLVT RVT} {
    foreach family {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                    SIMPLE_%s_nldm_211120.lib.gz SEQ_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family ${vt}_$process]
    }
  }
  foreach macro {fakeram7_256x32 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $views/pomelo_psa.v
  link_design pomelo_psa
  with_output_to_variable sdc_messages [list read_sdc $sdc]
  foreach line [split $sdc_messages "\n"] {
    if { [regexp {Warning|Error} $line] } {
      fail "constraints: $line"
    }
  }
  say [format "netlist %s %s.sdc, core_clk at %.1f ps" $corner $grade [get_property [get_clocks core_clk] period]]
  read_spef $views/pomelo_psa.spef

  # Cells without a timing view must be fill, decap or taps
  set unmodelled [dict create]
  foreach cell [get_cells *] {
    if { [get_lib_cells -quiet -of_objects $cell] in {{} NULL} } {
      set master [get_property $cell ref_name]
      if { ![regexp {^(FILLER|DECAP|TAPCELL)} $master -> family] } {
        fail "netlist cell [get_full_name $cell] ($master) has no timing view"
        continue
      }
      dict incr unmodelled $family
    }
  }
  say "netlist $corner [llength [get_cells *]] cells, physical only: $unmodelled"

  # Budgets of the specification, first matching entry of each port
  set entries {}
  set entry {}
  foreach line [split [read_text $limits] "\n"] {
    if { [regexp {^\s*\[} $line] } {
      if { [dict size $entry] } {
        lappend entries $entry
      }
      set entry [expr { [string match {\[\[timing.port\]\]*} $line] ? [dict create kind port] : {} }]
      continue
    }
    if { [dict size $entry] && [regexp {^\s*(\w+)\s*=\s*\[(.*)\]} $line -> key value] } {
      dict set entry $key [string map {\" {} , { }} $value]
    }
  }
  if { [dict size $entry] } {
    lappend entries $entry
  }
  proc budget_of { entries name key } {
    foreach entry $entries {
      if { ![dict exists $entry $key] } {
        continue
      }
      if { [dict exists $entry modes] && "func" ni [dict get $entry modes] } {
        continue
      }
      foreach pattern [dict get $entry name] {
        if { [string match $pattern $name] } {
          return [lmap value [dict get $entry $key] { expr { $value * 1000.0 } }]
        }
      }
    }
    return {}
  }

  # Delays in the constraints, with continued lines joined
  set text [string map [list "\\\n" " "] [read_text $sdc]]
  set delays [dict create]
  set exempt {}
  set references [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^create_clock .*\[get_ports \{(\S+)\}\]} $line -> port] } {
      lappend exempt $port
    }
    if { [regexp {^set_max_delay .*-from} $line] } {
      foreach {match port} [regexp -all -inline {get_ports \{(\S+)\}} $line] {
        lappend exempt $port
      }
    }
    if { [regexp {^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\]\s+(-min|-max).*\[get_ports \{(\S+)\}\]$} \
            $line -> kind value clock bound port] } {
      dict set delays $port "${kind}_ns" [string range $bound 1 end] $value
      dict set delays $port clock $clock
      if { [regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> reference] } {
        dict set references $clock $reference
      }
    }
  }
  set checked [dict create]
  foreach port [netlist_ports $views/pomelo_psa.v] {
    lassign $port name direction
    set key [expr { $direction eq "input" ? "input_ns" : "output_ns" }]
    set budget [budget_of $entries $name $key]
    if { $name in $exempt || [llength $budget] == 0 } {
      continue
    }
    lassign $budget least most
    if { ![dict exists $delays $name $key] } {
      fail "constraints give $name no $direction delay"
      continue
    }
    set max [dict get $delays $name $key max]
    set min [dict get $delays $name $key min]
    if { abs($max - $most) > 0.05 || $min > $least + 0.05 } {
      fail [format "constraints give %s %.1f to %.1f ps, the specification %.1f to %.1f ps" $name $min $max $least $most]
      continue
    }
    dict lappend checked "[port_group $name] $direction [format %.0f $most] ps" $name
  }
  dict for {label names} $checked {
    say "netlist budget [format %-24s $label] [llength $names] ports as the specification"
  }
  dict for {clock pin} $references {
    say "netlist budgets of $clock count from $pin"
  }

  # Worst slack at each interface
  foreach {label from to} {
    "dig_ inputs"  {dig_data_i[*] dig_trig_i[*] dig_frac_i[*]} {}
    "dig_ outputs" {} {dig_trig_en_o[*]}
    "res_ inputs"  {res_tready_i} {}
    "res_ outputs" {} {res_tdata_o[*] res_tvalid_o res_tlast_o res_tid_o}
    "apb_ inputs"  {apb_psel_i apb_penable_i apb_pwrite_i apb_paddr_i[*] apb_pwdata_i[*]} {}
    "apb_ outputs" {} {apb_prdata_o[*] apb_pready_o apb_pslverr_o}
  } {
    set slacks {}
    foreach delay {max min} {
      set arguments [expr { [llength $from] ? [list -from [get_ports $from]] : [list -to [get_ports $to]] }]
      set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if { [llength $paths] == 0 } {
        fail "netlist $corner $label: no $delay path"
        lappend slacks n/a
        continue
      }
      lappend slacks [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
    }
    say [format "netlist %s %-12s setup slack %7s ps, hold slack %7s ps" $corner $label {*}$slacks]
  }
}

if { $part ni {abstract model netlist} } {
  error "read_views: VIEWS_PART must be abstract, model or netlist"
}
set label [expr { $part eq "abstract" ? $part : "$part $corner" }]
if { $failed } {
  say "$label FAIL"
  exit 1
}
say "$label PASS"
