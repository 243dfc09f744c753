# ------------------------------------------------------------------------------
# scan_reorder.tcl : order each scan chain by clock leaf
# ------------------------------------------------------------------------------

# The chains are stitched before the tree exists, and a shift path between two
# leaves needs hold buffers for their skew. Each chain keeps its flops, ports
# and clock.

# Synchronizer inputs
set async_ports [list rst_ni apb_presetn_i]
set sync_patterns [list {*.stage_q\[0\]*}]
if { [info exists ::env(SCAN_SYNC_PATTERNS)] } {
  set sync_patterns $::env(SCAN_SYNC_PATTERNS)
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

proc reorder_name { object } {
  return [string map {\\ {}} [$object getName]]
}

proc reorder_is_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc reorder_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc reorder_single_input { inst } {
  if { ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] } {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Source of a net through buffers and inverters: {kind object inversions cells},
# where kind is port, flop or cell (any other driver)
proc reorder_source { net } {
  set inversions 0
  set cells {}
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName] $inversions $cells]
      }
    }
    set driver [reorder_driver $net]
    if { $driver == "NULL" } {
      return [list none {} $inversions $cells]
    }
    set inst [$driver getInst]
    if { [reorder_is_flop $inst] } {
      return [list flop $inst $inversions $cells]
    }
    set input [reorder_single_input $inst]
    if { $input == "NULL" } {
      return [list cell $inst $inversions $cells]
    }
    if { [string match *INV* [[$inst getMaster] getName]] } {
      incr inversions
    }
    lappend cells $inst
    set net [$input getNet]
  }
  return [list none {} $inversions $cells]
}

# Clock port behind the tree
proc reorder_clock_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [reorder_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [reorder_single_input $inst]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The one flop whose D a flop's QN reaches through buffers and inverters.
# Scan inputs on the way are passed over, since the chains are stitched.
proc reorder_next_stage { flop } {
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
      if { [reorder_is_flop $inst] } {
        if { $pin == "D" } {
          lappend found $inst
        }
        if { $pin == "D" || $pin == "SI" } {
          continue
        }
      }
      if { [reorder_single_input $inst] == "NULL" } {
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

proc reorder_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine in bands of rows
proc reorder_serpentine { items direction } {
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

# Nearest-neighbour walk
proc reorder_nearest_path { items here } {
  set path {}
  while { [llength $items] > 0 } {
    set best 0
    set best_distance -1
    for { set index 0 } { $index < [llength $items] } { incr index } {
      lassign [lindex $items $index] x y
      set distance [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    lappend path $item
    set here [lrange $item 0 1]
    set items [lreplace $items $best $best]
  }
  return $path
}

# Flops of ordered items
proc reorder_cells { items } {
  set cells {}
  foreach item $items {
    lappend cells {*}[lindex $item 2]
  }
  return $cells
}

# Shift paths between leaves
proc reorder_crossings { cells } {
  set count 0
  set previous ""
  foreach cell $cells {
    set leaf [[$cell findITerm CLK] getNet]
    if { $previous != "" && $leaf != $previous } {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Chains as wired: {clock head_net tail_pin cells}. The head net feeds the
# first SI, and the tail pin is the scan output gate's data input.
proc reorder_trace_chains { block } {
  set successor [dict create]
  set head_of [dict create]
  foreach inst [$block getInsts] {
    if { ![reorder_is_flop $inst] } {
      continue
    }
    set si [$inst findITerm SI]
    lassign [reorder_source [$si getNet]] kind source inversions
    if { $inversions % 2 != 0 } {
      error "scan_reorder: the scan path into [reorder_name $inst] inverts"
    }
    if { $kind == "flop" } {
      if { [dict exists $successor $source] } {
        error "scan_reorder: [reorder_name $source] feeds two scan inputs"
      }
      dict set successor $source $inst
    } elseif { $kind == "port" } {
      if { [dict exists $head_of $source] } {
        error "scan_reorder: $source feeds two scan inputs"
      }
      dict set head_of $source $inst
    } else {
      error "scan_reorder: the scan input of [reorder_name $inst] is not driven by a flop or a port"
    }
  }

  set chains {}
  for { set chain 0 } { [$block findBTerm "scan_in_i\[$chain\]"] != "NULL" } { incr chain } {
    set scan_in "scan_in_i\[$chain\]"
    set scan_out_bterm [$block findBTerm "scan_out_o\[$chain\]"]
    if { ![dict exists $head_of $scan_in] || $scan_out_bterm == "NULL" } {
      error "scan_reorder: chain $chain has no stitched scan_in_i or no scan_out_o"
    }

    lassign [reorder_source [$scan_out_bterm getNet]] kind gate
    if { $kind != "cell" } {
      error "scan_reorder: scan_out_o\[$chain\] is not driven through a gate"
    }
    set tail_pin NULL
    set tail_flop NULL
    foreach iterm [$gate getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      lassign [reorder_source [$iterm getNet]] kind source inversions
      if { $kind == "flop" } {
        if { $inversions % 2 != 0 } {
          error "scan_reorder: the path to scan_out_o\[$chain\] inverts"
        }
        set tail_pin $iterm
        set tail_flop $source
      }
    }
    if { $tail_pin == "NULL" } {
      error "scan_reorder: no flop reaches the gate of scan_out_o\[$chain\]"
    }

    set cell [dict get $head_of $scan_in]
    set cells [list $cell]
    while { $cell != $tail_flop } {
      if { ![dict exists $successor $cell] } {
        error "scan_reorder: chain $chain stops at [reorder_name $cell] before its output"
      }
      set cell [dict get $successor $cell]
      lappend cells $cell
      if { [llength $cells] > [dict size $successor] + 1 } {
        error "scan_reorder: chain $chain loops"
      }
    }
    set head_net [[[lindex $cells 0] findITerm SI] getNet]
    set clock [reorder_clock_port [[[lindex $cells 0] findITerm CLK] getNet]]
    lappend chains [list $clock $head_net $tail_pin $cells]
  }
  return $chains
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set chains [reorder_trace_chains $block]
set chain_count [llength $chains]
if { $chain_count == 0 } {
  error "scan_reorder: no scan chains"
}

set clock_of [dict create]
set chain_of [dict create]
set net_port [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock head_net tail_pin cells
  foreach cell $cells {
    set clk_net [[$cell findITerm CLK] getNet]
    if { $clk_net == "NULL" } {
      error "scan_reorder: [reorder_name $cell] has no clock"
    }
    if { ![dict exists $net_port $clk_net] } {
      dict set net_port $clk_net [reorder_clock_port $clk_net]
    }
    if { [dict get $net_port $clk_net] != $clock } {
      error "scan_reorder: [reorder_name $cell] in chain $chain is not clocked by $clock"
    }
    dict set clock_of $cell $clock
    dict set chain_of $cell $chain
  }
}

set flop_count 0
foreach inst [$block getInsts] {
  if { [reorder_is_flop $inst] } {
    incr flop_count
    if { ![dict exists $chain_of $inst] } {
      error "scan_reorder: [reorder_name $inst] lies in no chain"
    }
  }
}

# Chain record against the netlist
set results_dir .
if { [info exists ::env(RESULTS_DIR)] } {
  set results_dir $::env(RESULTS_DIR)
}
set chain_file [file join $results_dir scan_chains.txt]
set recorded [dict create]
set record [open $chain_file r]
while { [gets $record line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] == "" } {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position clock name
  dict lappend recorded $chain [list $clock $name]
}
close $record
set numbers {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend numbers $chain
}
if { [lsort -integer [dict keys $recorded]] != $numbers } {
  error "scan_reorder: $chain_file lists chains [lsort -integer [dict keys $recorded]], the netlist 0 to [expr { $chain_count - 1 }]"
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock head_net tail_pin cells
  set wired [lsort [lmap cell $cells { reorder_name $cell }]]
  set listed [lsort [lmap entry [dict get $recorded $chain] { lindex $entry 1 }]]
  set clocks [lsort -unique [lmap entry [dict get $recorded $chain] { lindex $entry 0 }]]
  if { $wired != $listed } {
    error "scan_reorder: chain $chain holds [llength $wired] flops in the netlist and [llength $listed] in $chain_file, not the same set"
  }
  if { $clocks != [list $clock] } {
    error "scan_reorder: chain $chain is on $clock in the netlist and on $clocks in $chain_file"
  }
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------

# First stages by name, and by a raw input from a reset port or the other clock
set first_stages [dict create]
foreach inst [dict keys $chain_of] {
  set name [reorder_name $inst]
  foreach pattern $sync_patterns {
    if { [string match $pattern $name] } {
      dict set first_stages $inst 1
      break
    }
  }
  lassign [reorder_source [[$inst findITerm D] getNet]] kind source
  if { ($kind == "port" && [lsearch -exact $async_ports $source] >= 0)
       || ($kind == "flop" && [dict get $clock_of $source] != [dict get $clock_of $inst]) } {
    dict set first_stages $inst 1
  }
}

set groups [dict create]
foreach inst [dict keys $first_stages] {
  set stages [list $inst]
  set next [reorder_next_stage $inst]
  while { $next != "NULL" && [llength $stages] < 4
          && [dict get $clock_of $next] == [dict get $clock_of $inst] } {
    lappend stages $next
    set next [reorder_next_stage $next]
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
set grouped [dict create]
dict for {inst stages} $groups {
  foreach stage $stages {
    if { [dict exists $grouped $stage] } {
      error "scan_reorder: [reorder_name $stage] lies in two synchronizers"
    }
    if { [dict get $chain_of $stage] != [dict get $chain_of $inst] } {
      error "scan_reorder: the stages of [reorder_name $inst] lie in two chains"
    }
    dict set grouped $stage $inst
  }
}
puts "scan_reorder: [dict size $groups] synchronizers kept whole"

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------

# The first and last flops stay in place, because a first flop on a later
# leaf left the hold path from scan_in_i short after routing. A synchronizer
# travels as one item on the leaf of its first stage.
set orders {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock head_net tail_pin cells
  set head [lindex $cells 0]
  set tail [lindex $cells end]

  # Items by leaf
  set head_item {}
  set tail_item {}
  set leaves [dict create]
  foreach cell $cells {
    if { [dict exists $grouped $cell] } {
      if { ![dict exists $groups $cell] } {
        continue
      }
      set stages [dict get $groups $cell]
    } else {
      set stages [list $cell]
    }
    lassign [reorder_center $cell] x y
    set item [list $x $y $stages]
    if { [lsearch -exact $stages $head] >= 0 } {
      set head_item $item
    } elseif { [lsearch -exact $stages $tail] >= 0 } {
      set tail_item $item
    } else {
      dict lappend leaves [[$cell findITerm CLK] getNet] $item
    }
  }
  if { [lindex $head_item 2 0] != $head || [lindex $tail_item 2 end] != $tail } {
    error "scan_reorder: chain $chain starts or ends inside a synchronizer"
  }
  if { [dict exists $first_stages $tail] } {
    error "scan_reorder: chain $chain ends on the synchronizer stage [reorder_name $tail]"
  }

  # First leaf from the first flop
  set order [list $head_item]
  set here [lrange $head_item 0 1]
  set head_leaf [[$head findITerm CLK] getNet]
  if { [dict exists $leaves $head_leaf] } {
    lappend order {*}[reorder_nearest_path [dict get $leaves $head_leaf] $here]
    set here [lrange [lindex $order end] 0 1]
    dict unset leaves $head_leaf
  }
  set closing {}
  set tail_leaf [[$tail findITerm CLK] getNet]
  if { [dict exists $leaves $tail_leaf] } {
    set closing [dict get $leaves $tail_leaf]
    dict unset leaves $tail_leaf
  }

  # Other leaves in a U, south along the west half and north along the east
  set centres {}
  dict for {leaf items} $leaves {
    set x [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / [llength $items] }]
    set y [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / [llength $items] }]
    lappend centres [list $x $y $items]
  }
  set centres [lsort -integer -index 0 $centres]
  set half [expr { [llength $centres] / 2 }]
  foreach part [list [lrange $centres 0 [expr { $half - 1 }]] [lrange $centres $half end]] \
          direction {south north} {
    foreach group [reorder_serpentine $part $direction] {
      lappend order {*}[reorder_nearest_path [lindex $group 2] $here]
      set here [lrange [lindex $order end] 0 1]
    }
  }

  # The last leaf is walked back from the last flop, so that it ends beside it
  lappend order {*}[lreverse [reorder_nearest_path $closing [lrange $tail_item 0 1]]] $tail_item

  set new_cells [reorder_cells $order]
  if { [lsort $new_cells] != [lsort $cells] || [llength $new_cells] != [llength $cells] } {
    error "scan_reorder: the new order of chain $chain would change its flops"
  }
  lappend orders $new_cells
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------

# A changed link runs straight from QN to SI. Buffers that the placement
# repair put on the old link are removed once they drive nothing.
set spare {}
set rewired 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock head_net tail_pin cells
  set new_cells [lindex $orders $chain]

  set old_previous [dict create]
  set previous HEAD
  foreach cell $cells {
    dict set old_previous $cell $previous
    set previous $cell
  }

  set previous HEAD
  foreach cell $new_cells {
    if { [dict get $old_previous $cell] != $previous } {
      set si [$cell findITerm SI]
      lappend spare {*}[lindex [reorder_source [$si getNet]] 3]
      $si disconnect
      $si connect [[$previous findITerm QN] getNet]
      incr rewired
    }
    set previous $cell
  }
}

# Spare buffers
set removed 0
set pending [lsort -unique $spare]
while { [llength $pending] > 0 } {
  set kept {}
  set progress 0
  foreach inst $pending {
    set input [reorder_single_input $inst]
    set output NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { $output != "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0) } {
      lappend kept $inst
      continue
    }
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
    if { $upstream != "NULL" && [llength [$upstream getITerms]] == 0 && [llength [$upstream getBTerms]] == 0 } {
      odb::dbNet_destroy $upstream
    }
    incr removed
    set progress 1
  }
  if { !$progress } {
    break
  }
  set pending $kept
}
puts "scan_reorder: $rewired scan inputs rewired, $removed buffers removed"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set traced [reorder_trace_chains $block]
set before_total 0
set after_total 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock head_net tail_pin cells
  lassign [lindex $traced $chain] new_clock new_head new_tail new_cells
  if { $new_cells != [lindex $orders $chain] || $new_clock != $clock
       || $new_head != $head_net || $new_tail != $tail_pin } {
    error "scan_reorder: chain $chain does not trace to its new order after the restitch"
  }
  set before [reorder_crossings $cells]
  set after [reorder_crossings $new_cells]
  set leaf_count [llength [lsort -unique [lmap cell $new_cells { [$cell findITerm CLK] getNet }]]]
  puts [format "scan_reorder: chain %2d %-10s %5d flops on %3d leaves, %4d shift paths cross leaves before, %4d after" \
    $chain $clock [llength $new_cells] $leaf_count $before $after]
  incr before_total $before
  incr after_total $after
}
puts "scan_reorder: $flop_count flops, $before_total shift paths cross leaves before, $after_total after"

# ------------------------------------------------------------------------------
# Chain record
# ------------------------------------------------------------------------------

set out [open $chain_file w]
puts $out "# Scan chain order by clock leaf, written by flow/scripts/scan_reorder.tcl"
puts $out "# Every cell is an SDFH flop (QN only), so each position inverts the shifted bit."
puts $out [format "# %-5s %-8s %-10s %s" chain position clock instance]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set clock [lindex $chains $chain 0]
  set position 0
  foreach cell [lindex $orders $chain] {
    puts $out [format "  %-5d %-8d %-10s %s" $chain $position $clock [reorder_name $cell]]
    incr position
  }
}
close $out
puts "scan_reorder: chain order written to $chain_file"
