# ------------------------------------------------------------------------------
# slices.tcl : place datapath stage registers as bit slices
# ------------------------------------------------------------------------------

# Run alone on a placed database:
#   SLICES_DB=placed.odb SLICES_OUT=sliced.odb RESULTS_DIR=out openroad -exit slices.tcl
# In the flow it runs on the loaded block after the first global placement,
# and the rest of the logic is then placed again around the fixed registers.

if { [ord::get_db_block] == "NULL" } {
  if { ![info exists ::env(SLICES_DB)] } {
    error "slices: no block is loaded and SLICES_DB names no database"
  }
  read_db $::env(SLICES_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units in data-flow order
set units [list u_nco u_mixer u_halfband u_farrow u_cordic u_welford]

# Stage registers end in _q. Tag, valid and control pipes, the trigger
# fraction's delay line and the Welford unit's bank ports and write queue are
# left to the placer, since their bits do not line up with the data bits.
set name_pattern {_q$}
if { [info exists ::env(SLICES_NAME_PATTERN)] } {
  set name_pattern $::env(SLICES_NAME_PATTERN)
}
set excluded {(^|\.)(tag|valid|frac[a-z_]*|[a-z0-9]*_?point|[a-z0-9]*_?addr|queue_[a-z]+|port_[a-z]+|bank_[a-z]+|held|iss_[a-z]+)_q$}

# Narrower registers are control bits
set min_bits 4

# Rows between neighbouring bits of a register
set bit_pitch 1
if { [info exists ::env(SLICES_BIT_PITCH)] } {
  set bit_pitch $::env(SLICES_BIT_PITCH)
}

# The bands beside the bank row hold 116 rows, so a wider register (the
# Welford unit's 128-bit state words) takes two bits to a row, bit 2k on the
# west and bit 2k + 1 on the east, still in bit order from south to north.
set single_lane_bits 96

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc slice_plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc slice_is_flop { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc slice_median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# Registers of the unit that a register's outputs reach through logic
proc slice_successors { bits register_of } {
  set nets {}
  foreach inst $bits {
    lappend nets [[$inst findITerm [expr { [$inst findITerm QN] != "NULL" ? "QN" : "Q" }]] getNet]
  }
  set seen [dict create]
  set found [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $seen $inst] } {
        continue
      }
      if { [slice_is_flop $inst] } {
        if { [[$iterm getMTerm] getName] == "D" && [dict exists $register_of $inst] } {
          dict set found [dict get $register_of $inst] 1
        }
        continue
      }
      dict set seen $inst 1
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] } {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# The feed graph without the edges that a depth-first search finds closing a
# loop (an accumulator or a forwarding path)
proc slice_drop_loops { feeds } {
  set state [dict create]
  set forward [dict create]
  foreach root [lsort [dict keys $feeds]] {
    if { [dict exists $state $root] } {
      continue
    }
    dict set state $root open
    set stack [list [list $root [dict get $feeds $root]]]
    dict set forward $root {}
    while { [llength $stack] > 0 } {
      lassign [lindex $stack end] node pending
      if { [llength $pending] == 0 } {
        dict set state $node done
        set stack [lreplace $stack end end]
        continue
      }
      set target [lindex $pending 0]
      lset stack end 1 [lrange $pending 1 end]
      if { ![dict exists $state $target] } {
        dict lappend forward $node $target
        dict set state $target open
        dict set forward $target {}
        lappend stack [list $target [dict get $feeds $target]]
      } elseif { [dict get $state $target] == "done" } {
        dict lappend forward $node $target
      }
    }
  }
  return $forward
}

# Longest distance of every register below a root in an acyclic feed graph
proc slice_longest { forward node depth stage_name } {
  upvar 1 $stage_name stage_of
  if { [dict exists $stage_of $node] && [dict get $stage_of $node] >= $depth } {
    return
  }
  dict set stage_of $node $depth
  foreach target [dict get $forward $node] {
    slice_longest $forward $target [expr { $depth + 1 }] stage_of
  }
}

# Nearest x to a target, on the site grid, where a column of a width is free
# in every row of a list; -1 if none lies within reach
proc slice_nearest_x { occupied rows target width low high site reach } {
  set target [expr { $low + round(($target - $low) / double($site)) * $site }]
  set target [expr { max($low, min($target, $high - $width)) }]
  for { set step 0 } { $step * $site <= $reach } { incr step } {
    foreach x [list [expr { $target + $step * $site }] [expr { $target - $step * $site }]] {
      if { $x < $low || $x + $width > $high } {
        continue
      }
      set clash 0
      foreach row $rows {
        if { ![dict exists $occupied $row] } {
          set clash 1
          break
        }
        foreach span [dict get $occupied $row] {
          if { [lindex $span 0] < $x + $width && [lindex $span 1] > $x } {
            set clash 1
            break
          }
        }
        if { $clash } {
          break
        }
      }
      if { !$clash } {
        return $x
      }
    }
  }
  return -1
}

proc slice_block { occupied_name row low high } {
  upvar 1 $occupied_name occupied
  dict lappend occupied $row [list $low $high]
}

# ------------------------------------------------------------------------------
# Registers by path and unit
# ------------------------------------------------------------------------------

set registers [dict create]
set candidates [dict create]
set left_out [dict create]
foreach inst [$block getInsts] {
  set name [slice_plain_name $inst]
  if { ![regexp {^g_path\[([0-9]+)\]\.u_path\.(u_[a-z]+)\.(.*)$} $name -> path unit rest] } {
    continue
  }
  if { [lsearch -exact $units $unit] < 0 || ![slice_is_flop $inst] } {
    continue
  }
  regsub {\$.*$} $rest {} rest
  if { ![regexp {^(.*)\[([0-9]+)\]$} $rest -> base bit] } {
    continue
  }
  regsub {(\[[0-9]+\])+$} $base {} stem
  if { ![regexp $name_pattern $stem] } {
    continue
  }
  if { [regexp $excluded $stem] } {
    dict set left_out "$unit.$stem" 1
    continue
  }
  dict set registers "$path $unit" $base $bit $inst
  dict set candidates $inst 1
}
set paths [lsort -integer -unique [lmap key [dict keys $registers] { lindex $key 0 }]]
if { [llength $paths] == 0 } {
  error "slices: no stage register found under g_path\[*\].u_path"
}
puts "slices: left to the placer: [join [lsort [dict keys $left_out]] {, }]"

# ------------------------------------------------------------------------------
# Row grid
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x_low [$core xMin]
set core_x_high [$core xMax]
set core_y_low [$core yMin]
set core_y_high [$core yMax]
set core_y_middle [expr { ($core_y_low + $core_y_high) / 2 }]

# Each row index gets its legal spans, and everything outside them is occupied
set row_height 0
set site_width 0
set row_spans [dict create]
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
  error "slices: the block has no rows"
}
set row_count [expr { ($core_y_high - $core_y_low) / $row_height }]
set occupied [dict create]
foreach index [dict keys $row_spans] {
  set spans [lsort -integer -index 0 [dict get $row_spans $index]]
  set edge $core_x_low
  dict set occupied $index {}
  foreach span $spans {
    lassign $span low high
    if { $low > $edge } {
      slice_block occupied $index $edge $low
    }
    set edge $high
  }
  if { $edge < $core_x_high } {
    slice_block occupied $index $edge $core_x_high
  }
}

# Fixed cells, macros and blockages. Registers that an earlier run fixed are
# freed first, since they move again.
foreach inst [$block getInsts] {
  if { ![$inst isFixed] && ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [dict exists $candidates $inst] } {
    $inst setPlacementStatus PLACED
    continue
  }
  set box [$inst getBBox]
  set first [expr { max(0, ([$box yMin] - $core_y_low) / $row_height) }]
  set last [expr { min($row_count - 1, ([$box yMax] - $core_y_low - 1) / $row_height) }]
  for { set index $first } { $index <= $last } { incr index } {
    slice_block occupied $index [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage getInstance] != "NULL" } {
    continue
  }
  set box [$blockage getBBox]
  set first [expr { max(0, ([$box yMin] - $core_y_low) / $row_height) }]
  set last [expr { min($row_count - 1, ([$box yMax] - $core_y_low - 1) / $row_height) }]
  for { set index $first } { $index <= $last } { incr index } {
    slice_block occupied $index [$box xMin] [$box xMax]
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set results_dir .
if { [info exists ::env(RESULTS_DIR)] } {
  set results_dir $::env(RESULTS_DIR)
}
set site_file [file join $results_dir slices.txt]
set out [open $site_file w]
puts $out "# Bit slice sites, generated by flow/scripts/slices.tcl"
puts $out [format "# %-10s %-10s %-6s %s" x_um y_um orient instance]

# Pin channels of the bank pairs. The registers keep out of them, so that
# the channels stay free for the banks' interface logic and the buses that
# reach the pins, and out of the other path's channels above all, whose
# halves would otherwise pull the two paths' logic into each other's band.
set channels [dict create]
foreach path $paths {
  dict set channels $path {}
  foreach {unit first} {welford 0 welford 2 compare 0 compare 2} {
    set west [$block findInst "g_path\\\[$path\\\].u_path.u_$unit.g_bank\\\[$first\\\].u_bank.u_macro"]
    set east [$block findInst "g_path\\\[$path\\\].u_path.u_$unit.g_bank\\\[[expr { $first + 1 }]\\\].u_bank.u_macro"]
    if { $west == "NULL" || $east == "NULL" } {
      continue
    }
    set low [[$west getBBox] xMax]
    set high [[$east getBBox] xMin]
    if { $low > $high } {
      lassign [list [[$east getBBox] xMax] [[$west getBBox] xMin]] low high
    }
    set first_row [expr { max(0, ([[$west getBBox] yMin] - $core_y_low) / $row_height) }]
    set last_row [expr { min($row_count - 1, ([[$west getBBox] yMax] - $core_y_low - 1) / $row_height) }]
    set pair_west [expr { min([[$west getBBox] xMin], [[$east getBBox] xMin]) }]
    dict lappend channels $path [list $low $high $first_row $last_row $pair_west]
  }
}

proc slice_channels { occupied_name channels keep } {
  upvar 1 $occupied_name occupied
  foreach channel $channels {
    lassign $channel low high first last
    for { set row $first } { $row <= $last } { incr row } {
      set spans [dict get $occupied $row]
      if { $keep } {
        lappend spans [list $low $high]
      } else {
        set at [lsearch -exact $spans [list $low $high]]
        if { $at >= 0 } {
          set spans [lreplace $spans $at $at]
        }
      }
      dict set occupied $row $spans
    }
  }
}

set placed_total 0
set moved_total 0.0
foreach path $paths {
  foreach other $paths {
    slice_channels occupied [dict get $channels $other] 1
  }

  # Path 0 takes the south half, path 1 the north half
  if { $path == 0 } {
    set half_first 0
    set half_last [expr { ($core_y_middle - $core_y_low) / $row_height - 1 }]
  } else {
    set half_first [expr { ($core_y_middle - $core_y_low + $row_height - 1) / $row_height }]
    set half_last [expr { $row_count - 1 }]
  }

  foreach unit $units {
    set key "$path $unit"
    if { ![dict exists $registers $key] } {
      error "slices: path $path $unit has no stage register"
    }

    # Bit columns of the unit, bit 0 first
    set slices [dict create]
    set register_of [dict create]
    dict for {base bits} [dict get $registers $key] {
      if { [dict size $bits] < $min_bits } {
        continue
      }
      set column {}
      foreach bit [lsort -integer [dict keys $bits]] {
        lappend column [dict get $bits $bit]
        dict set register_of [dict get $bits $bit] $base
      }
      dict set slices $base $column
    }

    # Stage of each register: its longest feed-forward distance from the
    # registers that no other register of the unit feeds
    set feeds [dict create]
    dict for {base column} $slices {
      dict set feeds $base [lsearch -all -inline -not -exact \
        [lsort [slice_successors $column $register_of]] $base]
    }
    set forward [slice_drop_loops $feeds]
    set fed [dict create]
    dict for {base targets} $forward {
      foreach target $targets {
        dict set fed $target 1
      }
    }
    set stage_of [dict create]
    foreach base [lsort [dict keys $slices]] {
      if { ![dict exists $fed $base] } {
        slice_longest $forward $base 0 stage_of
      }
    }

    # The Welford pipeline forwards between its stages, which hides their
    # order from the feed graph, but its registers carry the stage number.
    dict for {base column} $slices {
      if { [regexp {^w([0-9]+)_} $base -> number] } {
        dict set stage_of $base [scan $number %d]
      }
    }

    # Placed centre of each register
    set centre [dict create]
    dict for {base column} $slices {
      set xs [lmap inst $column { lindex [$inst getLocation] 0 }]
      set ys [lmap inst $column { lindex [$inst getLocation] 1 }]
      dict set centre $base [list [slice_median $xs] [slice_median $ys]]
    }

    # Stages take the placed x positions of their registers in data-flow
    # order, from west to east. Each register keeps its offset from its
    # stage's median, so the placer's grouping within a stage stays.
    set stage_xs [dict create]
    dict for {base stage} $stage_of {
      dict lappend stage_xs $stage [lindex [dict get $centre $base] 0]
    }
    set stages [lsort -integer [dict keys $stage_xs]]
    set medians [lsort -real [lmap stage $stages { slice_median [dict get $stage_xs $stage] }]]

    # The placer bunches the Welford unit's late stages, whose 128-bit words
    # are the widest registers, at the east end of its band. Its stages are
    # spread evenly in the same order instead, from the first stage to the
    # middle of the path's last pin channel, so that no stretch of the band
    # takes the widest registers alone.
    if { $unit == "u_welford" && [llength $medians] > 1 } {
      set low [lindex $medians 0]
      set high $low
      foreach channel [lrange [dict get $channels $path] 0 1] {
        set high [expr { max($high, ([lindex $channel 0] + [lindex $channel 1]) / 2.0) }]
      }
      set step [expr { ($high - $low) / double([llength $medians] - 1) }]
      set medians [lmap index [lsearch -all $medians *] { expr { $low + $index * $step } }]
    }

    # Welford registers stay in the path's band beside the bank row, where
    # any row serves as well as another. They never take rows of the west
    # region or of a channel.
    set search_first $half_first
    set search_last $half_last
    set search_rows_all 0
    if { $unit == "u_welford" } {
      lassign [lindex [dict get $channels $path] 0] - - bank_first bank_last
      if { $path == 0 } {
        set search_last [expr { $bank_first - 1 }]
      } else {
        set search_first [expr { $bank_last + 1 }]
      }
      set search_rows_all 1
    }

    set shift [dict create]
    foreach stage $stages target $medians {
      dict set shift $stage [expr { $target - [slice_median [dict get $stage_xs $stage]] }]
    }

    # Columns, west to east, each register's bits in rows from south to north
    # about the register's placed centre, inside the path's half
    set order {}
    dict for {base column} $slices {
      lassign [dict get $centre $base] x y
      set stage [expr { [dict exists $stage_of $base] ? [dict get $stage_of $base] : -1 }]
      if { $stage >= 0 } {
        set x [expr { $x + [dict get $shift $stage] }]
      }
      lappend order [list $base $x $y]
    }
    set unit_low $core_x_high
    set unit_high $core_x_low
    set unit_flops 0
    set unit_moved 0.0
    foreach item [lsort -real -index 1 $order] {
      lassign $item base x y
      set column [dict get $slices $base]
      set width [tcl::mathfunc::max {*}[lmap inst $column { [$inst getMaster] getWidth }]]
      set lanes [expr { [llength $column] > $single_lane_bits ? 2 : 1 }]
      set span [expr { (([llength $column] + $lanes - 1) / $lanes - 1) * $bit_pitch + 1 }]
      set centre_row [expr { int(($y - $core_y_low) / $row_height) }]
      set first [expr { $centre_row - $span / 2 }]
      set first [expr { max($search_first, min($first, $search_last - $span + 1)) }]

      # The nearest free column, moving the rows up or down if none is near.
      # The search widens step by step over the half.
      set x_found -1
      foreach reach_um {10 30 100 400} {
        set reach [expr { $reach_um * $dbu }]
        set reach_rows [expr { min($search_last - $search_first, $reach / $row_height) }]
        if { $search_rows_all } {
          set reach_rows [expr { $search_last - $search_first }]
        }
        for { set offset 0 } { $offset <= $reach_rows } { incr offset } {
          foreach start [list [expr { $first + $offset }] [expr { $first - $offset }]] {
            if { $start < $search_first || $start + $span - 1 > $search_last } {
              continue
            }
            set rows {}
            for { set bit 0 } { $bit < [llength $column] } { incr bit } {
              lappend rows [expr { $start + ($bit / $lanes) * $bit_pitch }]
            }
            set x_found [slice_nearest_x $occupied [lsort -unique -integer $rows] $x [expr { $lanes * $width }] \
              $core_x_low $core_x_high $site_width $reach]
            if { $x_found >= 0 } {
              break
            }
          }
          if { $x_found >= 0 } {
            break
          }
        }
        if { $x_found >= 0 } {
          break
        }
      }
      if { $x_found < 0 } {
        error "slices: no room for $base of path $path $unit"
      }

      set bit 0
      foreach inst $column row $rows {
        set row_y [expr { $core_y_low + $row * $row_height }]
        set site_x [expr { $x_found + ($bit % $lanes) * $width }]
        incr bit
        lassign [$inst getLocation] old_x old_y
        set unit_moved [expr { $unit_moved + (abs($old_x - $site_x) + abs($old_y - $row_y)) / double($dbu) }]
        $inst setOrient [dict get $row_orient $row]
        $inst setLocation $site_x $row_y
        $inst setPlacementStatus FIRM
        slice_block occupied $row $site_x [expr { $site_x + [[$inst getMaster] getWidth] }]
        puts $out [format "  %-10.3f %-10.3f %-6s %s" [expr { $site_x / double($dbu) }] \
          [expr { $row_y / double($dbu) }] [dict get $row_orient $row] [slice_plain_name $inst]]
      }
      set unit_low [expr { min($unit_low, $x_found) }]
      set unit_high [expr { max($unit_high, $x_found + $lanes * $width) }]
      incr unit_flops [llength $column]
    }

    incr placed_total $unit_flops
    set moved_total [expr { $moved_total + $unit_moved }]
    puts [format "slices: path %d %-11s %3d registers %3d stages %5d flops  x %6.1f to %6.1f um  mean move %5.1f um" \
      $path $unit [dict size $slices] [llength $stages] $unit_flops \
      [expr { $unit_low / double($dbu) }] [expr { $unit_high / double($dbu) }] \
      [expr { $unit_moved / max(1, $unit_flops) }]]
  }
  foreach other $paths {
    slice_channels occupied [dict get $channels $other] 0
  }
}
close $out
puts [format "slices: %d flops placed as bit slices, mean move %.1f um, sites written to %s" \
  $placed_total [expr { $moved_total / max(1, $placed_total) }] $site_file]

if { [info exists ::env(SLICES_OUT)] } {
  write_db $::env(SLICES_OUT)
}
