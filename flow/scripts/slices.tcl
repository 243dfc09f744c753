# ------------------------------------------------------------------------------
# slices.tcl : place datapath pipeline registers as bit slices
# ------------------------------------------------------------------------------

# Run alone on a placed database:
#   SLICES_DB=placed.odb SLICES_OUT=sliced.odb RESULTS_DIR=out openroad -exit slices.tcl
# In the flow it runs on the loaded block after global placement, and the placer
# then places the rest of the logic round the fixed registers.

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

# Pipeline registers by name, without their array indices
set name_pattern {_q$}
if { [info exists ::env(SLICES_NAME_PATTERN)] } {
  set name_pattern $::env(SLICES_NAME_PATTERN)
}

# Registers narrower than this are control bits, which the placer keeps free
set min_bits 4
if { [info exists ::env(SLICES_MIN_BITS)] } {
  set min_bits $::env(SLICES_MIN_BITS)
}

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

proc slice_percentile { values fraction } {
  set sorted [lsort -real $values]
  set index [expr { int($fraction * ([llength $sorted] - 1)) }]
  return [lindex $sorted $index]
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

# The feed graph without the edges that a depth-first search finds closing a loop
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

# First free x from x in one direction (1 east, -1 west) where a column of a
# width fits in every row of a list, on the site grid; -1 if none
proc slice_scan { occupied rows x width low high grid direction } {
  lassign $grid origin site
  set x [expr { max($low, min($x, $high - $width)) }]
  while { 1 } {
    if { $direction > 0 } {
      set x [expr { $origin + (($x - $origin + $site - 1) / $site) * $site }]
    } else {
      set x [expr { $origin + (($x - $origin) / $site) * $site }]
    }
    if { $x < $low || $x + $width > $high } {
      return -1
    }
    set clash {}
    foreach row $rows {
      if { ![dict exists $occupied $row] } {
        return -1
      }
      foreach span [dict get $occupied $row] {
        if { [lindex $span 0] < $x + $width && [lindex $span 1] > $x } {
          set clash $span
          break
        }
      }
      if { $clash != {} } {
        break
      }
    }
    if { $clash == {} } {
      return $x
    }
    if { $direction > 0 } {
      set x [lindex $clash 1]
    } else {
      set x [expr { [lindex $clash 0] - $width }]
    }
  }
}

proc slice_block { occupied_name row low high } {
  upvar 1 $occupied_name occupied
  dict lappend occupied $row [list $low $high]
}

# ------------------------------------------------------------------------------
# Registers by path and unit
# ------------------------------------------------------------------------------

set paths {}
foreach inst [$block getInsts] {
  if { [regexp {^g_path\[([0-9]+)\]\.u_path\.} [slice_plain_name $inst] -> path] } {
    if { [lsearch -exact $paths $path] < 0 } {
      lappend paths $path
    }
  }
}
set paths [lsort -integer $paths]
if { [llength $paths] == 0 } {
  error "slices: no instance lies under g_path\[*\].u_path"
}

set unit_cells [dict create]
set registers [dict create]
set candidates [dict create]
foreach inst [$block getInsts] {
  set name [slice_plain_name $inst]
  if { ![regexp {^g_path\[([0-9]+)\]\.u_path\.(u_[a-z]+)\.(.*)$} $name -> path unit rest] } {
    continue
  }
  if { [lsearch -exact $units $unit] < 0 } {
    continue
  }
  dict lappend unit_cells "$path $unit" $inst
  if { ![slice_is_flop $inst] } {
    continue
  }
  regsub {\$.*$} $rest {} rest
  if { ![regexp {^(.*)\[([0-9]+)\]$} $rest -> base bit] } {
    continue
  }
  regsub {(\[[0-9]+\])+$} $base {} stem
  if { [regexp $name_pattern $stem] } {
    dict set registers "$path $unit" $base $bit $inst
    dict set candidates $inst 1
  }
}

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
set grid [list $core_x_low $site_width]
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

# Fixed cells, macros and blockages
# Registers that an earlier run fixed are freed first, since they move again.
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

set placed_total 0
foreach path $paths {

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
      error "slices: path $path $unit has no register that matches $name_pattern"
    }

    # Bit slices of the unit, bit 0 first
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
    if { [dict size $slices] == 0 } {
      error "slices: path $path $unit has no register of $min_bits bits or more"
    }

    # Stage of each register: its longest feed-forward distance from the registers
    # that no other register of the unit feeds. Edges that close a loop (an
    # accumulator or a forwarding path) are dropped first.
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

    # Placed x of each register, as the mean of its bits
    set mean_x [dict create]
    dict for {base column} $slices {
      set xs [lmap inst $column { lindex [$inst getLocation] 0 }]
      dict set mean_x $base [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) }]
    }
    set stage_x [dict create]
    dict for {base stage} $stage_of {
      dict lappend stage_x $stage [dict get $mean_x $base]
    }

    # Registers in no feed-forward order take the stage nearest to them in x
    dict for {base column} $slices {
      if { [dict exists $stage_of $base] } {
        continue
      }
      set best 0
      set best_distance inf
      dict for {stage xs} $stage_x {
        set distance [expr { abs([slice_median $xs] - [dict get $mean_x $base]) }]
        if { $distance < $best_distance } {
          set best $stage
          set best_distance $distance
        }
      }
      dict set stage_of $base $best
    }

    # Stages take the placed x positions in data-flow order, from west to east
    set stages [lsort -integer -unique [dict values $stage_of]]
    set targets {}
    foreach stage $stages {
      set xs {}
      dict for {base s} $stage_of {
        if { $s == $stage } {
          lappend xs [dict get $mean_x $base]
        }
      }
      lappend targets [slice_median $xs]
    }
    set targets [lsort -real $targets]

    # Row band: the rows that the unit's registers took, inside the path's half,
    # and never fewer than its widest register needs
    set ys [lmap inst [dict get $unit_cells $key] { lindex [$inst getLocation] 1 }]
    set band_low [expr { ([slice_percentile $ys 0.1] - $core_y_low) / $row_height }]
    set band_high [expr { ([slice_percentile $ys 0.9] - $core_y_low) / $row_height }]
    set half_rows [expr { $half_last - $half_first + 1 }]
    set widest [tcl::mathfunc::max {*}[lmap column [dict values $slices] { llength $column }]]
    set band_rows [expr { min($half_rows, max($widest, $band_high - $band_low + 1)) }]
    set base_row [expr { int(($band_low + $band_high) / 2 - $band_rows / 2) }]
    set base_row [expr { max($half_first, min($base_row, $half_last - $band_rows + 1)) }]

    # Columns, stage by stage from west to east. Registers of a stage are stacked
    # from south to north in the order of their placed y, each in bit order, and
    # a column holds at most a band of rows.
    set edge $core_x_low
    set unit_low $core_x_high
    set unit_high $core_x_low
    set unit_flops 0
    set columns_total 0
    set splits 0
    foreach stage $stages target $targets {
      set members {}
      dict for {base s} $stage_of {
        if { $s == $stage } {
          set column [dict get $slices $base]
          set ys [lmap inst $column { lindex [$inst getLocation] 1 }]
          lappend members [list $base [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) }]]
        }
      }
      set columns {}
      set current {}
      foreach member [lsort -real -index 1 $members] {
        set bits [dict get $slices [lindex $member 0]]
        if { [llength $current] + [llength $bits] > $band_rows && [llength $current] > 0 } {
          lappend columns $current
          set current {}
        }
        while { [llength $bits] > $band_rows } {
          lappend columns [lrange $bits 0 [expr { $band_rows - 1 }]]
          set bits [lrange $bits $band_rows end]
        }
        lappend current {*}$bits
      }
      if { [llength $current] > 0 } {
        lappend columns $current
      }

      set stage_width 0
      foreach column $columns {
        incr stage_width [tcl::mathfunc::max {*}[lmap inst $column { [$inst getMaster] getWidth }]]
      }
      set x [expr { max($edge, int($target - $stage_width / 2)) }]

      while { [llength $columns] > 0 } {
        set part [lindex $columns 0]
        set columns [lrange $columns 1 end]
        set width [tcl::mathfunc::max {*}[lmap inst $part { [$inst getMaster] getWidth }]]

        # East of the previous column first, then west, then other rows
        set x_found -1
        for { set shift 0 } { $shift <= $half_rows } { incr shift } {
          foreach offset [list $shift [expr { -$shift }]] {
            set first [expr { $base_row + $offset }]
            set last [expr { $first + [llength $part] - 1 }]
            if { $first < $half_first || $last > $half_last } {
              continue
            }
            set rows {}
            for { set row $first } { $row <= $last } { incr row } {
              lappend rows $row
            }
            set x_found [slice_scan $occupied $rows $x $width $core_x_low $core_x_high $grid 1]
            if { $x_found < 0 } {
              set x_found [slice_scan $occupied $rows $x $width $core_x_low $core_x_high $grid -1]
            }
            if { $x_found >= 0 } {
              break
            }
          }
          if { $x_found >= 0 } {
            break
          }
        }
        # A column with no room anywhere in the half is split in two
        if { $x_found < 0 } {
          if { [llength $part] == 1 } {
            error "slices: no room for [slice_plain_name $part] of path $path $unit"
          }
          set middle [expr { [llength $part] / 2 }]
          set columns [linsert $columns 0 [lrange $part 0 [expr { $middle - 1 }]] [lrange $part $middle end]]
          incr splits
          continue
        }
        set x $x_found

        foreach inst $part row $rows {
          set y [expr { $core_y_low + $row * $row_height }]
          $inst setOrient [dict get $row_orient $row]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          slice_block occupied $row $x [expr { $x + [[$inst getMaster] getWidth] }]
          puts $out [format "  %-10.3f %-10.3f %-6s %s" [expr { $x / double($dbu) }] \
            [expr { $y / double($dbu) }] [dict get $row_orient $row] [slice_plain_name $inst]]
        }
        set unit_low [expr { min($unit_low, $x) }]
        set x [expr { $x + $width }]
        set unit_high [expr { max($unit_high, $x) }]
        incr unit_flops [llength $part]
        incr columns_total
      }
      set edge $x
    }

    incr placed_total $unit_flops
    puts [format "slices: path %d %-11s %3d registers %3d stages %3d columns %5d flops  x %6.1f to %6.1f um  rows %3d to %3d" \
      $path $unit [dict size $slices] [llength $stages] $columns_total $unit_flops \
      [expr { $unit_low / double($dbu) }] [expr { $unit_high / double($dbu) }] \
      $base_row [expr { $base_row + $band_rows - 1 }]]
    if { $splits > 0 } {
      puts "slices: path $path $unit: $splits columns split for want of room"
    }
  }
}
close $out
puts "slices: $placed_total flops placed as bit slices, sites written to $site_file"

if { [info exists ::env(SLICES_OUT)] } {
  write_db $::env(SLICES_OUT)
}
