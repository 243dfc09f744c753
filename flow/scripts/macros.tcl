# ------------------------------------------------------------------------------
# macros.tcl : SRAM bank placement in face-to-face pairs
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Plan regions. All banks stand in one row across the middle of the core,
# so that the south and north bands and the east column stay open for the
# logic of path 0, path 1 and the results unit. The east column is wide
# enough for the results pins that lie beside the row.
set bank_channel 8.0
set east_column  8.0

# Banks that stand back to back keep two sites apart, since their
# obstructions reach their edges and would break the spacing rules on M1
# to M4 where they touch.
set pair_gap 0.108

# ------------------------------------------------------------------------------
# Banks by path, unit and index
# ------------------------------------------------------------------------------

set paths {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_path\[(\d+)\]\.u_path\.u_(compare|welford)\.g_bank\[(\d)\]\.u_bank\.u_macro$} $name -> path unit bank]} {
        error "macros.tcl: $name is neither a reference nor a state bank"
    }
    set banks($unit,$path,$bank) $inst
    if {$path ni $paths} {
        lappend paths $path
    }
}
set paths [lsort -integer $paths]
foreach path $paths {
    foreach unit {compare welford} {
        for {set index 0} {$index < 4} {incr index} {
            if {![info exists banks($unit,$path,$index)]} {
                error "macros.tcl: path $path lacks bank $index of u_$unit"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Placement grid
# ------------------------------------------------------------------------------

# x on the site grid, rounded up so that banks placed edge to edge never
# overlap. y on the M4 track pitch, so that the pins, all on M4 along one
# vertical edge, meet tracks.
set site_width 0.054
set m4_pitch   0.048

proc on_site {x core_x0 site_width} {
    expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}
}

# A pair turns its pins towards one channel: the west bank is mirrored (MY)
# and the east bank upright (R0). The channel holds the banks' interface
# logic and some of the logic that the bands have no room for. Returns the
# east edge of the pair.
proc place_pair {west east x y channel grid} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set width  [expr {[[$west getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
    set west_x [on_site $x {*}$grid]
    set east_x [on_site [expr {$west_x + $width + $channel}] {*}$grid]
    place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    return [expr {$east_x + $width}]
}

set grid [list $core_x0 $site_width]

set state_master [[lindex [array get banks welford,*] 1] getMaster]
set state_width  [expr {[$state_master getWidth] / double($dbu)}]
set state_height [expr {[$state_master getHeight] / double($dbu)}]
set ref_master   [[lindex [array get banks compare,*] 1] getMaster]
set ref_width    [expr {[$ref_master getWidth] / double($dbu)}]
set ref_height   [expr {[$ref_master getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Row position
# ------------------------------------------------------------------------------

# The state banks are centred in y, on the M4 track pitch. A reference column
# holds path 0's bank at the bottom and path 1's bank of the same index above
# it. The gap between them makes their distance a whole number of the banks'
# supply line pitch (0.768 um), so that the supply lines of every bank lie on
# one lattice, which the M8 straps over the row follow.
set line_pitch 0.768
set state_y [expr {$core_y0 + round(($core_y1 - $core_y0 - $state_height) / 2.0 / $m4_pitch) * $m4_pitch}]
set ref_step [expr {ceil($ref_height / $line_pitch - 1e-6) * $line_pitch}]
set ref_y(0) $state_y
set ref_y(1) [expr {$state_y + $ref_step}]

# State pairs in the order path 0 banks 0-1, path 1 banks 0-1, path 0
# banks 2-3 and path 1 banks 2-3. Neighbouring pairs stand back to back,
# where no bank has pins.
set state_pairs {}
foreach first {0 2} {
    foreach path $paths {
        lappend state_pairs [list $path $first]
    }
}
set ref_pair_width   [expr {2 * $ref_width + $bank_channel}]
set state_pair_width [expr {2 * $state_width + $bank_channel}]
set pair_count [expr {2 + [llength $state_pairs]}]
set row_width [expr {2 * $ref_pair_width + [llength $state_pairs] * $state_pair_width \
                     + ($pair_count - 1) * $pair_gap + 2 * $pair_count * $site_width}]
set row_west [expr {$core_x1 - $east_column - $row_width}]
set row_west [expr {$core_x0 + floor(($row_west - $core_x0) / $site_width) * $site_width}]

# ------------------------------------------------------------------------------
# Pairs
# ------------------------------------------------------------------------------

# Each reference pair draws 24 mW in 25 um of the row, twice as much as a
# state pair for its width. The two reference pairs therefore stand apart,
# each between two state pairs, whose supply lines their own join back to
# back (see pdn.tcl).
set x [expr {$row_west - $pair_gap}]
set order [list [lindex $state_pairs 0] {compare 0} [lindex $state_pairs 1] {compare 2} {*}[lrange $state_pairs 2 end]]
foreach pair $order {
    lassign $pair first_word second_word
    if {$first_word eq "compare"} {
        set west_x [expr {$x + $pair_gap}]
        foreach path $paths {
            set x [place_pair $banks(compare,$path,$second_word) $banks(compare,$path,[expr {$second_word + 1}]) \
                $west_x $ref_y($path) $bank_channel $grid]
        }
    } else {
        set x [place_pair $banks(welford,$first_word,$second_word) $banks(welford,$first_word,[expr {$second_word + 1}]) \
            [expr {$x + $pair_gap}] $state_y $bank_channel $grid]
    }
}
if {$x > $core_x1 - $east_column + 1e-6} {
    error "macros.tcl: the bank row ends at x = [format %.2f $x] um, inside the east column"
}
# The east column beside the row is a routing channel between the bands and
# the way in for the results pins that face it. A soft blockage keeps global
# placement out of it.
set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($state_y * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round(($state_y + $state_height) * $dbu)}]]
$blockage setSoft

puts [format "macros.tcl: bank row x %.3f .. %.3f um, state banks y %.3f .. %.3f um" \
    $row_west $x $state_y [expr {$state_y + $state_height}]]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach key [lsort [array names banks]] {
    set inst $banks($key)
    set box  [$inst getBBox]
    puts [format "macro %-50s %-3s x %8.3f .. %8.3f  y %8.3f .. %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
