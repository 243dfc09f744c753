# ------------------------------------------------------------------------------
# scan_reorder.tcl : scan chains in clock tree order
# ------------------------------------------------------------------------------

# The chains are stitched before the tree exists, and a shift path between two
# leaves needs hold buffers for the on-chip variation of their clock paths.
# The flops of the walked clock are therefore dealt out again among its
# chains in the order of its tree, and every other chain keeps its flops and
# is ordered by leaf.

# Synchronizer inputs
set async_ports [list rst_ni apb_presetn_i]
set sync_patterns [list {*.stage_q\[0\]*}]
if { [info exists ::env(SCAN_SYNC_PATTERNS)] } {
  set sync_patterns $::env(SCAN_SYNC_PATTERNS)
}
set tree_clock clk_i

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

proc reorder_distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

proc reorder_mean { items } {
  set count [llength $items]
  set x [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / $count }]
  set y [expr { [tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count }]
  return [list $x $y]
}

# A synchronizer travels as one item on the leaf of its first stage
proc reorder_items { cells groups grouped } {
  set items {}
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
    lappend items [list $x $y $stages]
  }
  return $items
}

# Single flop outside every synchronizer
proc reorder_plain { item first_stages } {
  return [expr { [llength [lindex $item 2]] == 1 && ![dict exists $first_stages [lindex $item 2 0]] }]
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Every net below a clock net through buffers, inverters and clock gates: its
# parent, the innermost gate above it and its children that carry items.
# Returns the sum of x, the sum of y and the count of the items below.
proc reorder_clock_tree { net gate depth } {
  global tree_parent tree_gate tree_children tree_centre leaf_items
  set tree_gate($net) $gate
  set sum_x 0
  set sum_y 0
  set count 0
  if { [info exists leaf_items($net)] } {
    foreach item $leaf_items($net) {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
      incr count
    }
  }
  set children {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || $depth >= 64 } {
      continue
    }
    set inst [$iterm getInst]
    set child_gate $gate
    if { [string match ICG* [[$inst getMaster] getName]] } {
      if { [[$iterm getMTerm] getName] != "CLK" } {
        continue
      }
      set child_gate $inst
    } elseif { [reorder_single_input $inst] != $iterm } {
      continue
    }
    foreach out [$inst getITerms] {
      set child [$out getNet]
      if { ![$out isOutputSignal] || $child == "NULL" || [info exists tree_gate($child)] } {
        continue
      }
      set tree_parent($child) $net
      lassign [reorder_clock_tree $child $child_gate [expr { $depth + 1 }]] x y n
      if { $n > 0 } {
        lappend children $child
        incr sum_x $x
        incr sum_y $y
        incr count $n
      }
    }
  }
  set tree_children($net) $children
  if { $count > 0 } {
    set tree_centre($net) [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
  return [list $sum_x $sum_y $count]
}

# Depth-first walk that takes the nearest leaf or subtree next. The items of
# a leaf are walked from the last position, so consecutive leaves stay close.
proc reorder_tree_walk { net here } {
  global tree_children tree_centre leaf_items leaf_centre walk_order
  set entries {}
  if { [info exists leaf_items($net)] } {
    lappend entries [list leaf $leaf_centre($net)]
  }
  foreach child $tree_children($net) {
    lappend entries [list $child $tree_centre($child)]
  }
  while { [llength $entries] > 0 } {
    set best 0
    set best_distance -1
    for { set index 0 } { $index < [llength $entries] } { incr index } {
      set distance [reorder_distance [lindex $entries $index 1] $here]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set entry [lindex $entries $best 0]
    set entries [lreplace $entries $best $best]
    if { $entry == "leaf" } {
      set path [reorder_nearest_path $leaf_items($net) $here]
      lappend walk_order {*}$path
      set here [lrange [lindex $path end] 0 1]
    } else {
      set here [reorder_tree_walk $entry $here]
    }
  }
  return $here
}

# Where two leaves part: gated below a clock gate, ungated in the tree that
# no gate drives, between at the root or between gates
proc reorder_parting { leaf other } {
  global tree_parent tree_gate
  set above [dict create]
  set net $leaf
  while { 1 } {
    dict set above $net 1
    if { ![info exists tree_parent($net)] } {
      break
    }
    set net $tree_parent($net)
  }
  set net $other
  while { ![dict exists $above $net] } {
    if { ![info exists tree_parent($net)] } {
      return between
    }
    set net $tree_parent($net)
  }
  if { $tree_gate($net) != "" } {
    return gated
  }
  if { $tree_gate($leaf) == "" && $tree_gate($other) == "" } {
    return ungated
  }
  return between
}

# Shift paths between leaves: {count gated ungated between}
proc reorder_crossings { cells } {
  set counts [dict create gated 0 ungated 0 between 0]
  set previous ""
  foreach cell $cells {
    set leaf [[$cell findITerm CLK] getNet]
    if { $previous != "" && $leaf != $previous } {
      dict incr counts [reorder_parting $previous $leaf]
    }
    set previous $leaf
  }
  return [list [tcl::mathop::+ {*}[dict values $counts]] {*}[dict values $counts]]
}

# Flop-to-flop Manhattan length of a chain's links
proc reorder_link_length { cells } {
  set length 0
  set previous {}
  foreach cell $cells {
    set here [reorder_center $cell]
    if { $previous != {} } {
      incr length [reorder_distance $previous $here]
    }
    set previous $here
  }
  return $length
}

proc reorder_port_center { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# From scan_in_i to the first flop and from the last flop to scan_out_o
proc reorder_port_length { block chain cells } {
  return [expr { [reorder_distance [reorder_port_center $block "scan_in_i\[$chain\]"] [reorder_center [lindex $cells 0]]]
                 + [reorder_distance [reorder_center [lindex $cells end]] [reorder_port_center $block "scan_out_o\[$chain\]"]] }]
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

foreach inst [$block getInsts] {
  if { [reorder_is_flop $inst] } {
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
set stitch_file [file join $results_dir scan_chains_stitch.txt]
set recorded [dict create]
set record [open $stitch_file r]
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
  error "scan_reorder: $stitch_file lists chains [lsort -integer [dict keys $recorded]], the netlist 0 to [expr { $chain_count - 1 }]"
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock head_net tail_pin cells
  set wired [lsort [lmap cell $cells { reorder_name $cell }]]
  set listed [lsort [lmap entry [dict get $recorded $chain] { lindex $entry 1 }]]
  set clocks [lsort -unique [lmap entry [dict get $recorded $chain] { lindex $entry 0 }]]
  if { $wired != $listed } {
    error "scan_reorder: chain $chain holds [llength $wired] flops in the netlist and [llength $listed] in $stitch_file, not the same set"
  }
  if { $clocks != [list $clock] } {
    error "scan_reorder: chain $chain is on $clock in the netlist and on $clocks in $stitch_file"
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
# Items
# ------------------------------------------------------------------------------

# The flow sources this file inside a procedure, so the arrays that the tree
# procedures share are declared global here.
global tree_parent tree_gate tree_children tree_centre leaf_items leaf_centre walk_order

set tree_chains {}
set tree_items {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock head_net tail_pin cells
  if { $clock == $tree_clock } {
    lappend tree_chains $chain
    lappend tree_items {*}[reorder_items $cells $groups $grouped]
  }
}
if { [llength $tree_chains] == 0 } {
  error "scan_reorder: no chain on $tree_clock"
}
foreach item $tree_items {
  lappend leaf_items([[[lindex $item 2 0] findITerm CLK] getNet]) $item
}
foreach leaf [array names leaf_items] {
  set leaf_centre($leaf) [reorder_mean $leaf_items($leaf)]
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

foreach clock [lsort -unique [lmap chain $chains { lindex $chain 0 }]] {
  set root [[$block findBTerm $clock] getNet]
  reorder_clock_tree $root "" 0
  if { $clock == $tree_clock } {
    set tree_root $root
  }
}

# ------------------------------------------------------------------------------
# Chains of the walked clock in tree order
# ------------------------------------------------------------------------------

set walk_order {}
reorder_tree_walk $tree_root [reorder_port_center $block $tree_clock]
if { [llength $walk_order] != [llength $tree_items] } {
  error "scan_reorder: the tree of $tree_clock reaches [llength $walk_order] of [llength $tree_items] items of its chains"
}

# Cut into segments whose lengths differ by one flop at most. A synchronizer
# that would straddle a cut goes to the next segment, and the single flops
# that follow it fill the gap. A segment that would end on a first stage
# takes its last plain flop to the end instead.
set segment_count [llength $tree_chains]
set tree_flops [llength [reorder_cells $walk_order]]
set remaining $walk_order
set segments {}
for { set segment 0 } { $segment < $segment_count } { incr segment } {
  set target [expr { $tree_flops / $segment_count + ($segment < $tree_flops % $segment_count) }]
  set taken {}
  set length 0
  set index 0
  while { $index < [llength $remaining] } {
    set size [llength [lindex $remaining $index 2]]
    if { $length + $size > $target } {
      break
    }
    lappend taken [lindex $remaining $index]
    incr length $size
    incr index
  }
  set remaining [lrange $remaining $index end]

  while { $length < $target } {
    for { set index 0 } { $index < [llength $remaining] } { incr index } {
      if { [reorder_plain [lindex $remaining $index] $first_stages] } {
        break
      }
    }
    if { $index == [llength $remaining] } {
      error "scan_reorder: no single flop is left to fill segment $segment"
    }
    lappend taken [lindex $remaining $index]
    set remaining [lreplace $remaining $index $index]
    incr length
  }

  if { [dict exists $first_stages [lindex $taken end 2 end]] } {
    for { set index [expr { [llength $taken] - 2 }] } { $index >= 0 } { incr index -1 } {
      if { [reorder_plain [lindex $taken $index] $first_stages] } {
        break
      }
    }
    if { $index < 0 } {
      error "scan_reorder: segment $segment holds no plain flop to end on"
    }
    set taken [concat [lreplace $taken $index $index] [list [lindex $taken $index]]]
  }
  lappend segments [reorder_cells $taken]
}
if { [llength $remaining] > 0 } {
  error "scan_reorder: [llength $remaining] items are left after the last segment"
}

# Segments to chains by the shortest port wires: greedy, then pairwise swaps
set costs {}
foreach cells $segments {
  lappend costs [lmap chain $tree_chains { reorder_port_length $block $chain $cells }]
}
set pairs {}
for { set segment 0 } { $segment < $segment_count } { incr segment } {
  for { set slot 0 } { $slot < $segment_count } { incr slot } {
    lappend pairs [list [lindex $costs $segment $slot] $segment $slot]
  }
}
set segment_of [dict create]
set used [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost segment slot
  if { ![dict exists $segment_of $slot] && ![dict exists $used $segment] } {
    dict set segment_of $slot $segment
    dict set used $segment 1
  }
}
set improved 1
while { $improved } {
  set improved 0
  for { set slot 0 } { $slot < $segment_count } { incr slot } {
    for { set other [expr { $slot + 1 }] } { $other < $segment_count } { incr other } {
      set first [dict get $segment_of $slot]
      set second [dict get $segment_of $other]
      if { [lindex $costs $first $other] + [lindex $costs $second $slot]
           < [lindex $costs $first $slot] + [lindex $costs $second $other] } {
        dict set segment_of $slot $second
        dict set segment_of $other $first
        set improved 1
      }
    }
  }
}

set orders {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set slot [lsearch -exact $tree_chains $chain]
  if { $slot >= 0 } {
    lappend orders [lindex $segments [dict get $segment_of $slot]]
  } else {
    lappend orders {}
  }
}

# ------------------------------------------------------------------------------
# Other chains by leaf
# ------------------------------------------------------------------------------

# The first and last flops stay in place, because a first flop on a later
# leaf left the hold path from scan_in_i short after routing.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock head_net tail_pin cells
  if { $clock == $tree_clock } {
    continue
  }
  set head [lindex $cells 0]
  set tail [lindex $cells end]

  # Items by leaf
  set head_item {}
  set tail_item {}
  set leaves [dict create]
  foreach item [reorder_items $cells $groups $grouped] {
    set stages [lindex $item 2]
    if { [lsearch -exact $stages $head] >= 0 } {
      set head_item $item
    } elseif { [lsearch -exact $stages $tail] >= 0 } {
      set tail_item $item
    } else {
      dict lappend leaves [[[lindex $stages 0] findITerm CLK] getNet] $item
    }
  }
  if { [lindex $head_item 2 0] != $head || [lindex $tail_item 2 end] != $tail } {
    error "scan_reorder: chain $chain starts or ends inside a synchronizer"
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
    lappend centres [list {*}[reorder_mean $items] $items]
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
  lset orders $chain [reorder_cells $order]
}

# ------------------------------------------------------------------------------
# New orders against the rules
# ------------------------------------------------------------------------------

set placed_in [dict create]
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set clock [lindex $chains $chain 0]
  set new_cells [lindex $orders $chain]
  if { [llength $new_cells] == 0 } {
    error "scan_reorder: chain $chain would be empty"
  }
  set position 0
  foreach cell $new_cells {
    if { [dict exists $placed_in $cell] } {
      error "scan_reorder: [reorder_name $cell] would lie in chains [lindex [dict get $placed_in $cell] 0] and $chain"
    }
    if { [dict get $clock_of $cell] != $clock } {
      error "scan_reorder: [reorder_name $cell] would move to chain $chain on $clock"
    }
    dict set placed_in $cell [list $chain $position]
    incr position
  }
  if { [dict exists $first_stages [lindex $new_cells end]] } {
    error "scan_reorder: chain $chain would end on the synchronizer stage [reorder_name [lindex $new_cells end]]"
  }
  if { $clock == $tree_clock } {
    lappend lengths [llength $new_cells]
  }
}
if { [dict size $placed_in] != [dict size $chain_of] } {
  error "scan_reorder: the new chains hold [dict size $placed_in] flops of [dict size $chain_of]"
}
if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  error "scan_reorder: the chains on $tree_clock would hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
dict for {inst stages} $groups {
  lassign [dict get $placed_in $inst] chain position
  foreach stage $stages {
    if { [dict get $placed_in $stage] != [list $chain $position] } {
      error "scan_reorder: the synchronizer of [reorder_name $inst] would not stay whole and in order"
    }
    incr position
  }
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------

# A changed link runs straight from QN to SI, and a new first flop takes the
# net that fed the old one. Buffers that the placement repair put on an old
# link are removed once they drive nothing.
set old_previous [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous "head $chain"
  foreach cell [lindex $chains $chain 3] {
    dict set old_previous $cell $previous
    set previous $cell
  }
}

set spare {}
set rewired 0
set moved 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock head_net tail_pin cells
  set new_cells [lindex $orders $chain]

  set previous "head $chain"
  foreach cell $new_cells {
    if { [dict get $old_previous $cell] != $previous } {
      set si [$cell findITerm SI]
      lappend spare {*}[lindex [reorder_source [$si getNet]] 3]
      $si disconnect
      if { $previous == "head $chain" } {
        $si connect $head_net
      } else {
        $si connect [[$previous findITerm QN] getNet]
      }
      incr rewired
    }
    set previous $cell
  }

  # A new last flop takes the scan output gate and its buffer beside it, to
  # keep the extra load on its QN short
  set tail [lindex $new_cells end]
  if { $tail != [lindex $cells end] } {
    lappend spare {*}[lindex [reorder_source [$tail_pin getNet]] 3]
    $tail_pin disconnect
    $tail_pin connect [[$tail findITerm QN] getNet]
    set location [$tail getLocation]
    set gate [$tail_pin getInst]
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if { $buffer != "NULL" } {
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
    }
    incr moved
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
puts "scan_reorder: $rewired scan inputs rewired, $moved scan outputs moved, $removed buffers removed"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set traced [reorder_trace_chains $block]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $chains $chain] clock head_net tail_pin cells
  lassign [lindex $traced $chain] new_clock new_head new_tail new_cells
  if { $new_cells != [lindex $orders $chain] || $new_clock != $clock
       || $new_head != $head_net || $new_tail != $tail_pin } {
    error "scan_reorder: chain $chain does not trace to its new order after the restitch"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Crossings by where the two leaves part. Lengths are flop to flop and
# between the ports and the end flops, in um.
set dbu [$block getDbUnitsPerMicron]
puts [format "scan_reorder: %5s %-10s %6s %6s %9s %6s %7s %7s %9s %7s" \
  chain clock flops leaves crossings gated ungated between links ports]
foreach stage {before after} {
  set totals {0 0 0 0 0 0 0 0}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set clock [lindex $chains $chain 0]
    if { $stage == "before" } {
      set cells [lindex $chains $chain 3]
    } else {
      set cells [lindex $orders $chain]
    }
    set leaf_count [llength [lsort -unique [lmap cell $cells { [$cell findITerm CLK] getNet }]]]
    set figures [list [llength $cells] $leaf_count {*}[reorder_crossings $cells] \
      [reorder_link_length $cells] [reorder_port_length $block $chain $cells]]
    set totals [lmap total $totals figure $figures { expr { $total + $figure } }]
    if { $stage == "after" } {
      puts [format "scan_reorder: %5d %-10s %6d %6d %9d %6d %7d %7d %9.0f %7.0f" $chain $clock \
        {*}[lrange $figures 0 5] [expr { [lindex $figures 6] / double($dbu) }] [expr { [lindex $figures 7] / double($dbu) }]]
    }
  }
  puts [format "scan_reorder: %5s %-10s %6d %6d %9d %6d %7d %7d %9.0f %7.0f" all $stage \
    {*}[lrange $totals 0 5] [expr { [lindex $totals 6] / double($dbu) }] [expr { [lindex $totals 7] / double($dbu) }]]
}

# ------------------------------------------------------------------------------
# Chain record
# ------------------------------------------------------------------------------

set out [open $chain_file w]
puts $out "# Scan chain order by clock tree, written by flow/scripts/scan_reorder.tcl"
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
