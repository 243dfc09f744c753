# ------------------------------------------------------------------------------
# spares.tcl : spare cell modules for metal-only changes
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc spare_um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc spare_plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# ------------------------------------------------------------------------------
# Module contents
# ------------------------------------------------------------------------------

# Cells of one module, in placement order: flip-flops, tie and the small
# gates on the lower row, the wider gates and the buffer on the upper one
set module_cells {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "spares: no master $master_name"
  }
  regexp {^([A-Za-z]+[0-9]*)x} $master_name -> kind
  set kind [string tolower $kind]
  for { set index 0 } { $index < $count } { incr index } {
    lappend module_cells [list $kind $index $master]
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if { $tie_master == "NULL" } {
  error "spares: no tie master $::env(SPARE_TIE_CELL)"
}

set by_width [lsort -integer -decreasing -index 0 [lmap cell $module_cells { list [[lindex $cell 2] getWidth] $cell }]]
set lower_row {}
set upper_row {}
set lower_width [$tie_master getWidth]
set upper_width 0
foreach entry $by_width {
  lassign $entry width cell
  if { $lower_width <= $upper_width } {
    lappend lower_row $cell
    incr lower_width $width
  } else {
    lappend upper_row $cell
    incr upper_width $width
  }
}
set module_width [expr { max($lower_width, $upper_width) }]

# ------------------------------------------------------------------------------
# Free row spans
# ------------------------------------------------------------------------------

set core_x_low  [$core xMin]
set core_y_low  [$core yMin]
set core_x_high [$core xMax]
set core_y_high [$core yMax]
set row_height  0
set site_width  0
set row_spans  [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set box [$row getBBox]
  set index [expr { ([$box yMin] - $core_y_low) / $row_height }]
  dict lappend row_spans $index [list [$box xMin] [$box xMax]]
  dict set row_orient $index [$row getOrient]
}
if { $row_height == 0 } {
  error "spares: the block has no rows"
}

# Fixed cells (taps, end caps, slices), macros with their halo, and hard
# and soft blockages
set taken [dict create]
proc spare_take { taken_name x_low y_low x_high y_high } {
  upvar 1 $taken_name taken
  upvar 1 core_y_low core_y_low row_height row_height
  set first [expr { max(0, ($y_low - $core_y_low) / $row_height) }]
  set last  [expr { ($y_high - $core_y_low - 1) / $row_height }]
  for { set index $first } { $index <= $last } { incr index } {
    dict lappend taken $index [list $x_low $x_high]
  }
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    spare_take taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_take taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A module's lower row index and x where both of its rows are free, nearest
# to a target in um, a row counting as five sites; the empty list if none
# lies within reach
proc spare_is_free { row left } {
  upvar 1 row_spans row_spans taken taken module_width module_width
  set right [expr { $left + $module_width }]
  foreach index [list $row [expr { $row + 1 }]] {
    set inside 0
    if { [dict exists $row_spans $index] } {
      foreach span [dict get $row_spans $index] {
        if { [lindex $span 0] <= $left && $right <= [lindex $span 1] } {
          set inside 1
          break
        }
      }
    }
    if { !$inside } {
      return 0
    }
    if { [dict exists $taken $index] } {
      foreach span [dict get $taken $index] {
        if { [lindex $span 0] < $right && [lindex $span 1] > $left } {
          return 0
        }
      }
    }
  }
  return 1
}

proc spare_find_site { x y } {
  upvar 1 row_spans row_spans taken taken core_x_low core_x_low core_y_low core_y_low
  upvar 1 row_height row_height site_width site_width module_width module_width
  set base_row [expr { int(round(([spare_um $y] - $core_y_low) / double($row_height) - 1.0)) }]
  set base_x [expr { $core_x_low + round(([spare_um $x] - $module_width / 2 - $core_x_low) / double($site_width)) * $site_width }]
  set row_cost [expr { $row_height / $site_width }]
  set reach [expr { [spare_um 12.0] / $site_width }]
  for { set cost 0 } { $cost <= $reach } { incr cost } {
    for { set row_step 0 } { $row_step * $row_cost <= $cost } { incr row_step } {
      set step [expr { $cost - $row_step * $row_cost }]
      foreach row [lsort -unique [list [expr { $base_row + $row_step }] [expr { $base_row - $row_step }]]] {
        foreach left [lsort -unique [list [expr { $base_x + $step * $site_width }] [expr { $base_x - $step * $site_width }]]] {
          if { [spare_is_free $row $left] } {
            return [list $row $left]
          }
        }
      }
    }
  }
  return {}
}

# ------------------------------------------------------------------------------
# Bank rows and pin channels
# ------------------------------------------------------------------------------

# The banks stand in one row. A pin channel lies between a mirrored bank and
# the upright bank east of it.
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks $inst
  }
}
if { [llength $banks] == 0 } {
  error "spares: no bank found"
}
set bank_x_low  [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] xMin }]]
set bank_x_high [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] xMax }]]
set bank_y_low  [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMin }]]
set bank_y_high [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] yMax }]]

# Row edges beside the bank row, as the halo left them
set south_high $core_y_low
set north_low  $core_y_high
set west_high  $core_x_low
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $bank_y_low } {
    set south_high [expr { max($south_high, [$box yMax]) }]
  }
  if { [$box yMin] >= $bank_y_high } {
    set north_low [expr { min($north_low, [$box yMin]) }]
  }
  if { [$box yMin] > $bank_y_low && [$box yMax] < $bank_y_high && [$box xMax] <= $bank_x_low } {
    set west_high [expr { max($west_high, [$box xMax]) }]
  }
}

# A reference column holds two banks on one channel, so channels are keyed
# by their west edge, and either bank may name one to keep clear.
set channel_of [dict create]
set clear_count 0
foreach bank $banks {
  if { [$bank getOrient] ne "MY" } {
    continue
  }
  set west_edge [[$bank getBBox] xMax]
  set east_edge ""
  foreach other $banks {
    set low [[$other getBBox] xMin]
    if { [$other getOrient] eq "R0" && $low > $west_edge && ($east_edge eq "" || $low < $east_edge) } {
      set east_edge $low
    }
  }
  if { $east_edge eq "" } {
    continue
  }
  set clear [expr { [lsearch -exact $::env(SPARE_CLEAR_CHANNELS) [spare_plain_name $bank]] >= 0 }]
  incr clear_count $clear
  if { [dict exists $channel_of $west_edge] } {
    set clear [expr { $clear || [lindex [dict get $channel_of $west_edge] 1] }]
  }
  dict set channel_of $west_edge [list $east_edge $clear]
}
set channels {}
foreach west_edge [lsort -integer [dict keys $channel_of]] {
  lappend channels [list $west_edge {*}[dict get $channel_of $west_edge]]
}
if { $clear_count != [llength $::env(SPARE_CLEAR_CHANNELS)] } {
  error "spares: [llength $::env(SPARE_CLEAR_CHANNELS)] channels to keep clear, $clear_count found"
}

# The mouths of a channel kept clear, the band before each and the first
# stretch inside it, are taken out of the free rows
set mouth [spare_um $::env(SPARE_MOUTH_CLEARANCE)]
set depth [spare_um $::env(SPARE_MOUTH_DEPTH)]
set keep_out {}
foreach channel $channels {
  lassign $channel low high clear
  if { $clear } {
    lappend keep_out [list $low [expr { $south_high - $mouth }] $high [expr { $bank_y_low + $depth }]]
    lappend keep_out [list $low [expr { $bank_y_high - $depth }] $high [expr { $north_low + $mouth }]]
  }
}
foreach box $keep_out {
  spare_take taken {*}$box
}

# A target inside a mouth moves out of it to the nearer side in y
proc spare_outside_mouths { x y } {
  upvar 1 keep_out keep_out row_height row_height
  foreach box $keep_out {
    lassign $box x_low y_low x_high y_high
    if { $x >= $x_low && $x <= $x_high && $y > $y_low && $y < $y_high } {
      if { $y - $y_low < $y_high - $y } {
        return [list $x [expr { $y_low - $row_height }]]
      }
      return [list $x [expr { $y_high + 2 * $row_height }]]
    }
  }
  return [list $x $y]
}

# ------------------------------------------------------------------------------
# Module sites
# ------------------------------------------------------------------------------

set targets {}

# Bands: a module at each channel's axis, halfway between neighbouring
# axes and halfway from the last axis to the row's east end, at half the
# band's height. The west end lies beside the west region's lattice.
set band_stops {}
foreach channel $channels {
  set axis [expr { ([lindex $channel 0] + [lindex $channel 1]) / 2 }]
  if { [llength $band_stops] > 0 } {
    lappend band_stops [expr { ([lindex $band_stops end] + $axis) / 2 }]
  }
  lappend band_stops $axis
}
lappend band_stops [expr { ([lindex $band_stops end] + $bank_x_high) / 2 }]
set south_low  $core_y_low
set north_high $core_y_high
foreach x $band_stops {
  lappend targets [list band $x [expr { ($south_low + $south_high) / 2 }]]
  lappend targets [list band $x [expr { ($north_low + $north_high) / 2 }]]
}

# Pin channels: two modules each, at a quarter and three quarters of the
# bank height, and one at half the height in a channel kept clear, whose
# mouths stay free
foreach channel $channels {
  lassign $channel low high clear
  set shares [expr { $clear ? {0.5} : {0.25 0.75} }]
  foreach share $shares {
    lappend targets [list channel [expr { ($low + $high) / 2 }] \
                         [expr { $bank_y_low + $share * ($bank_y_high - $bank_y_low) }]]
  }
}

# West region: a staggered lattice between the port column and the banks
lassign $::env(SPARE_WEST_PITCH) pitch_x pitch_y
set west_low  [expr { $core_x_low + [spare_um $::env(SPARE_WEST_MARGIN)] }]
set columns [expr { max(1, round(($west_high - $west_low) / double([spare_um $pitch_x]))) }]
set lattice_rows [expr { max(1, round(($core_y_high - $core_y_low) / double([spare_um $pitch_y]))) }]
set step_x [expr { ($west_high - $west_low) / double($columns) }]
set step_y [expr { ($core_y_high - $core_y_low) / double($lattice_rows) }]
for { set row 0 } { $row < $lattice_rows } { incr row } {
  set y [expr { $core_y_low + ($row + 0.5) * $step_y }]
  if { $row % 2 == 0 } {
    for { set column 0 } { $column < $columns } { incr column } {
      lappend targets [list west [expr { $west_low + ($column + 0.5) * $step_x }] $y]
    }
  } else {
    for { set column 0 } { $column <= $columns } { incr column } {
      set x [expr { $west_low + $column * $step_x }]
      set x [expr { max($west_low + $module_width / 2, min($x, $west_high - $module_width / 2)) }]
      lappend targets [list west $x $y]
    }
  }
}

# Control logic: one more module for each share of a control unit's
# registers, at the centres of a k-means split of their first placement
proc spare_kmeans { points count } {
  set points [lsort -real -index 0 $points]
  set centres {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend centres [lindex $points [expr { int(($index + 0.5) * [llength $points] / $count) }]]
  }
  for { set round 0 } { $round < 20 } { incr round } {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      set index 0
      foreach centre $centres {
        set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr { $sum_x + $x }] [expr { $sum_y + $y }] [expr { $members + 1 }]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sum_x sum_y members
      if { $members > 0 } {
        lset centres $index [list [expr { $sum_x / $members }] [expr { $sum_y / $members }]]
      }
      incr index
    }
  }
  return $centres
}

set unit_registers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDFH* $master] && ![string match DFF* $master] } {
    continue
  }
  set name [spare_plain_name $inst]
  foreach unit $::env(SPARE_CONTROL_UNITS) {
    if { [regexp "^((?:g_path\\\[\[0-9\]+\\\]\\.u_path\\.)?$unit)\\." $name -> instance] } {
      lassign [$inst getLocation] x y
      dict lappend unit_registers $instance [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      break
    }
  }
}
if { [dict size $unit_registers] == 0 } {
  error "spares: no register of the control units $::env(SPARE_CONTROL_UNITS)"
}
foreach instance [lsort [dict keys $unit_registers]] {
  set points [dict get $unit_registers $instance]
  set count [expr { int(ceil([llength $points] / double($::env(SPARE_CONTROL_REGISTERS)))) }]
  set kind [expr { [regexp $::env(SPARE_APB_UNIT) $instance] ? {apb} : {control} }]
  foreach centre [spare_kmeans $points $count] {
    lassign [spare_outside_mouths [spare_um [lindex $centre 0]] [spare_um [lindex $centre 1]]] x y
    lappend targets [list $kind $x $y]
  }
  puts "spares: $instance, [llength $points] registers, $count modules"
}

# ------------------------------------------------------------------------------
# Modules
# ------------------------------------------------------------------------------

# Every input of a gate is tied low by the module's own tie cell, and so is
# a flip-flop's D. The flip-flops are scan flip-flops like the others: SE on
# the scan enable and SI on its own QN until the chains are stitched. Their
# clock is the core clock root, so that the tree builder balances them with
# the other registers, except that the first flip-flop of a module placed
# for the APB file takes the APB clock root. Outputs stay open.
set core_clock [[$block findBTerm clk_i] getNet]
set apb_clock  [[$block findBTerm apb_pclk_i] getNet]
set scan_en    [[$block findBTerm scan_en_i] getNet]
set module 0
set kinds [dict create]
foreach target $targets {
  lassign $target kind x y
  set site [spare_find_site [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  if { $site eq {} } {
    puts [format "spares: no free site near (%.1f, %.1f) um, %s module left out" \
        [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $kind]
    continue
  }
  lassign $site row left
  set tie [odb::dbInst_create $block $tie_master spare_${module}_tie]
  set tie_net [odb::dbNet_create $block spare_${module}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set placed [list [list $tie $row]]
  foreach cells [list $lower_row $upper_row] cell_row [list $row [expr { $row + 1 }]] {
    foreach cell $cells {
      lassign $cell cell_kind index master
      set inst [odb::dbInst_create $block $master spare_${module}_${cell_kind}_${index}]
      set qn_net ""
      if { [$inst findITerm QN] != "NULL" } {
        set qn_net [odb::dbNet_create $block spare_${module}_${cell_kind}_${index}_qn]
        [$inst findITerm QN] connect $qn_net
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        switch -- [$mterm getName] {
          CLK {
            $iterm connect [expr { $kind eq "apb" && $index == 0 ? $apb_clock : $core_clock }]
          }
          SE {
            $iterm connect $scan_en
          }
          SI {
            $iterm connect $qn_net
          }
          default {
            $iterm connect $tie_net
          }
        }
      }
      lappend placed [list $inst $cell_row]
    }
  }

  # Lower row from the left edge, upper row after it
  set edge [dict create $row $left [expr { $row + 1 }] $left]
  foreach entry $placed {
    lassign $entry inst cell_row
    set x [dict get $edge $cell_row]
    $inst setOrient [dict get $row_orient $cell_row]
    $inst setLocation $x [expr { $core_y_low + $cell_row * $row_height }]
    $inst setPlacementStatus FIRM
    dict set edge $cell_row [expr { $x + [[$inst getMaster] getWidth] }]
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  foreach index [list $row [expr { $row + 1 }]] {
    dict lappend taken $index [list $left [expr { $left + $module_width }]]
  }
  dict incr kinds $kind
  incr module
}
puts "spares: $module modules of [expr { [llength $module_cells] + 1 }] cells, [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
