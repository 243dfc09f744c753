# ------------------------------------------------------------------------------
# scan_stitch.tcl : stitch the scan chains by placement
# ------------------------------------------------------------------------------

# Chain plan
# Chains 0 to 14 hold the core_clk flops in strips from west to east, chain 15 the
# apb_clk flops. The synchronizers' raw inputs are the two reset ports and the
# flops of the other clock.
set core_chains 15
set chain_clocks [list clk_i apb_pclk_i]
set async_ports [list rst_ni apb_presetn_i]
set sync_patterns [list {*.stage_q\[0\]*}]
if { [info exists ::env(SCAN_SYNC_PATTERNS)] } {
  set sync_patterns $::env(SCAN_SYNC_PATTERNS)
}

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

proc scan_plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The one signal input of a buffer or inverter, NULL for any other cell
proc scan_single_input { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]] } {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Walk a clock net back through buffers, inverters and clock gates to its port
proc scan_clock_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [scan_single_input $inst]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The scan flop or input port that drives a net through buffers and inverters
proc scan_data_source { net } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return [list flop $inst]
    }
    set input [scan_single_input $inst]
    if { $input == "NULL" } {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# The one flop whose D a flop's QN reaches, through buffers and inverters alone
proc scan_next_stage { flop } {
  set nets [list [[$flop findITerm QN] getNet]]
  set found {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      return NULL
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $inst == $flop && $pin == "SI" } {
        continue
      }
      if { [string match SDFH* [[$inst getMaster] getName]] && $pin == "D" } {
        lappend found $inst
        continue
      }
      if { [scan_single_input $inst] == "NULL" } {
        return NULL
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] } {
          lappend nets [$out getNet]
        }
      }
    }
  }
  if { [llength $found] != 1 } {
    return NULL
  }
  return [lindex $found 0]
}

# Remove the tie and buffers that held an output port low, or the gate of an
# earlier stitch
proc scan_remove_tie { block net } {
  set driver [scan_driver $net]
  while { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match scan_out_gate_* [$inst getName]] } {
      odb::dbInst_destroy $inst
      return
    }
    if { ![regexp {^(TIELO|TIEHI|BUF|HB)} $master] } {
      error "scan_stitch: [$net getName] is driven by $master, not by a tie"
    }
    set input [scan_single_input $inst]
    set upstream NULL
    if { $input != "NULL" } {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $inst
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    set driver NULL
    if { $upstream != "NULL" && [llength [$upstream getITerms]] == 1
         && [llength [$upstream getBTerms]] == 0 } {
      set net $upstream
      set driver [scan_driver $net]
    }
  }
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine order of items {x y payload}, in bands of rows from north to south
# or from south to north
proc scan_serpentine { items direction } {
  set count [llength $items]
  if { $count == 0 } {
    return {}
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set height [expr { max(1, $y_high - $y_low) }]

  # A band of sqrt(3 W H / n) gives the shortest serpentine through n points
  set band [expr { max(270, int(sqrt(3.0 * $width * $height / $count))) }]

  set bands [dict create]
  foreach item $items {
    if { $direction == "south" } {
      set index [expr { ($y_high - [lindex $item 1]) / $band }]
    } else {
      set index [expr { ([lindex $item 1] - $y_low) / $band }]
    }
    dict lappend bands $index $item
  }
  set order {}
  set flip 0
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $index]]
    if { $flip } {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set flip [expr { !$flip }]
  }
  return $order
}

# A U through a strip: south along its west half, north along its east half
proc scan_strip_order { items } {
  set sorted [lsort -integer -index 0 $items]
  set half [expr { [llength $sorted] / 2 }]
  set west [lrange $sorted 0 [expr { $half - 1 }]]
  set east [lrange $sorted $half end]
  return [concat [scan_serpentine $west south] [scan_serpentine $east north]]
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set flops {}
set clock_of [dict create]
set net_port [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clk_net [[$inst findITerm CLK] getNet]
  if { $clk_net == "NULL" } {
    error "scan_stitch: [$inst getName] has no clock"
  }
  if { ![dict exists $net_port $clk_net] } {
    dict set net_port $clk_net [scan_clock_port $clk_net]
  }
  set port [dict get $net_port $clk_net]
  if { [lsearch -exact $chain_clocks $port] < 0 } {
    error "scan_stitch: the clock of [$inst getName] traces to '$port', not to $chain_clocks"
  }
  dict set clock_of $inst $port
  lappend flops $inst
}
foreach port $chain_clocks {
  set count [llength [lsearch -all -exact [dict values $clock_of] $port]]
  puts [format "scan_stitch: %-12s %6d scan flops" $port $count]
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------

# First stages by name, and by a raw input from a reset port or the other clock
set first_stages [dict create]
set by_name 0
set by_source 0
foreach inst $flops {
  set name [scan_plain_name $inst]
  foreach pattern $sync_patterns {
    if { [string match $pattern $name] } {
      dict set first_stages $inst 1
      incr by_name
      break
    }
  }
  set source [scan_data_source [[$inst findITerm D] getNet]]
  lassign $source kind what
  if { ($kind == "port" && [lsearch -exact $async_ports $what] >= 0)
       || ($kind == "flop" && [dict get $clock_of $what] != [dict get $clock_of $inst]) } {
    if { ![dict exists $first_stages $inst] } {
      set source_name [expr { $kind == "port" ? $what : [scan_plain_name $what] }]
      puts "scan_stitch: [scan_plain_name $inst] samples $source_name directly, so no chain ends on it"
      incr by_source
    }
    dict set first_stages $inst 1
  }
}

# A name pattern also matches later stages: keep only stages that no matched stage feeds
set groups [dict create]
set grouped [dict create]
foreach inst [dict keys $first_stages] {
  set stages [list $inst]
  set next [scan_next_stage $inst]
  while { $next != "NULL" && [llength $stages] < 4
          && [dict get $clock_of $next] == [dict get $clock_of $inst] } {
    lappend stages $next
    set next [scan_next_stage $next]
  }
  dict set groups $inst $stages
}
foreach inst [dict keys $groups] {
  if { ![dict exists $groups $inst] } {
    continue
  }
  foreach later [lrange [dict get $groups $inst] 1 end] {
    if { [dict exists $groups $later] } {
      dict unset groups $later
      dict unset first_stages $later
    }
  }
}
foreach inst [dict keys $groups] {
  foreach stage [dict get $groups $inst] {
    if { [dict exists $grouped $stage] } {
      error "scan_stitch: [$stage getName] lies in two synchronizers"
    }
    dict set grouped $stage $inst
  }
}
puts "scan_stitch: [dict size $groups] synchronizer first stages ($by_name by name, $by_source more by their source)"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A synchronizer's stages travel as one item at its first stage
set items [dict create]
foreach port $chain_clocks {
  dict set items $port {}
}
foreach inst $flops {
  if { [dict exists $grouped $inst] } {
    if { ![dict exists $groups $inst] } {
      continue
    }
    set stages [dict get $groups $inst]
  } else {
    set stages [list $inst]
  }
  lassign [scan_center $inst] x y
  dict lappend items [dict get $clock_of $inst] [list $x $y $stages]
}

# Core strips of equal flop count from west to east
set chains {}
set core_items [lsort -integer -index 0 [dict get $items clk_i]]
set core_total 0
foreach item $core_items {
  incr core_total [llength [lindex $item 2]]
}
set strip {}
set filled 0
set strip_index 0
foreach item $core_items {
  lappend strip $item
  incr filled [llength [lindex $item 2]]
  if { $filled >= ($strip_index + 1) * $core_total / double($core_chains) && $strip_index < $core_chains - 1 } {
    lappend chains [list clk_i [scan_strip_order $strip]]
    set strip {}
    incr strip_index
  }
}
lappend chains [list clk_i [scan_strip_order $strip]]
if { [llength $chains] != $core_chains } {
  error "scan_stitch: [llength $chains] core chains, expected $core_chains"
}
lappend chains [list apb_pclk_i [scan_strip_order [dict get $items apb_pclk_i]]]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en_i] getNet]
set and_vt [lindex [split [[[lindex $flops 0] getMaster] getName] _] end]
set and_master [$db findMaster AND2x2_ASAP7_75t_$and_vt]
if { $and_master == "NULL" } {
  error "scan_stitch: no AND2x2_ASAP7_75t_$and_vt"
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$and_vt]

set results_dir .
if { [info exists ::env(RESULTS_DIR)] } {
  set results_dir $::env(RESULTS_DIR)
}
set chain_file [file join $results_dir scan_chains.txt]
set out [open $chain_file w]
puts $out "# Scan chain order, generated by flow/scripts/scan_stitch.tcl"
puts $out "# Every cell is an SDFH flop (QN only), so each position inverts the shifted bit."
puts $out [format "# %-5s %-8s %-10s %s" chain position clock instance]

set lengths {}
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  lassign [lindex $chains $chain] clock order
  set cells {}
  foreach item $order {
    lappend cells {*}[lindex $item 2]
  }
  if { [llength $cells] == 0 } {
    error "scan_stitch: chain $chain is empty"
  }

  # Never end on a synchronizer's first stage: the last cell that is none
  # moves to the end instead
  if { [dict exists $first_stages [lindex $cells end]] } {
    for { set index [expr { [llength $cells] - 2 }] } { $index >= 0 } { incr index -1 } {
      if { ![dict exists $first_stages [lindex $cells $index]] } {
        break
      }
    }
    if { $index < 0 } {
      error "scan_stitch: chain $chain holds first stages only"
    }
    set moved [lindex $cells $index]
    set cells [concat [lreplace $cells $index $index] [list $moved]]
  }

  set scan_in_bterm [$block findBTerm "scan_in_i\[$chain\]"]
  set scan_out_bterm [$block findBTerm "scan_out_o\[$chain\]"]
  if { $scan_in_bterm == "NULL" || $scan_out_bterm == "NULL" } {
    error "scan_stitch: no scan port pair $chain"
  }
  set previous [$scan_in_bterm getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_i\[$chain\]"]
    $scan_in_bterm connect $previous
  }

  set position 0
  foreach cell $cells {
    set si [$cell findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$cell findITerm QN] getNet]
    puts $out [format "  %-5d %-8d %-10s %s" $chain $position $clock [scan_plain_name $cell]]
    incr position
  }

  # Gated scan output
  set port_net [$scan_out_bterm getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out_o\[$chain\]"]
    $scan_out_bterm connect $port_net
  } else {
    scan_remove_tie $block $port_net
    set port_net [$scan_out_bterm getNet]
    if { $port_net == "NULL" } {
      set port_net [odb::dbNet_create $block "scan_out_o\[$chain\]"]
      $scan_out_bterm connect $port_net
    }
  }
  # The gate drives the port through a buffer of its own, as every other
  # output port has
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  set last [lindex $cells end]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  lappend lengths [llength $cells]
  puts [format "scan_stitch: chain %2d %-10s %6d flops" $chain $clock [llength $cells]]
}
close $out

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set stitched [tcl::mathop::+ {*}$lengths]
if { $stitched != [llength $flops] } {
  error "scan_stitch: $stitched flops stitched of [llength $flops]"
}
foreach inst $flops {
  set si_net [[$inst findITerm SI] getNet]
  if { $si_net == [[$inst findITerm QN] getNet] } {
    error "scan_stitch: [$inst getName] still feeds its own SI"
  }
}
set core_lengths [lrange $lengths 0 [expr { $core_chains - 1 }]]
puts [format "scan_stitch: %d flops in %d chains, core chains %d to %d, scan_en_i drives %d pins" \
  $stitched [llength $lengths] [tcl::mathfunc::min {*}$core_lengths] \
  [tcl::mathfunc::max {*}$core_lengths] [llength [$scan_en getITerms]]]
# The reorder after the tree deals the flops out again and rewrites the
# record, so the stitch's own record is kept beside it for a later tree.
file copy -force $chain_file [file join $results_dir scan_chains_stitch.txt]
puts "scan_stitch: chain order written to $chain_file"
