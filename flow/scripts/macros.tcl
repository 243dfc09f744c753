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

# Plan regions. The state zone holds four pairs against the east core edge and
# the 48 um reference region lies just west of it. Two reference pairs of
# 8.36 um banks fit that region with 7 um channels; state pairs get 8 um.
set reference_width   48.0
set reference_channel 7.0
set state_channel     8.0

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
# vertical edge, meet tracks. South banks sit on the core edge and north banks
# as close under it as that pitch allows.
set site_width 0.054
set m4_pitch   0.048

proc on_site {x core_x0 site_width} {
    expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}
}

proc under_edge {edge height pitch} {
    expr {floor(($edge - $height) / $pitch + 1e-9) * $pitch}
}

# A pair turns its pins towards one channel: the west bank is mirrored (MY)
# and the east bank upright (R0). The channel gets a soft blockage, which keeps
# global placement out and leaves room for repair and hold buffers. Returns
# the east edge of the pair.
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
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($west_x + $width) * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($east_x * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
    $blockage setSoft
    return [expr {$east_x + $width}]
}

set grid [list $core_x0 $site_width]

# West edge of the state zone, on the site grid, with four pairs and a few
# sites to spare before the east core edge
set master [[lindex [array get banks welford,*] 1] getMaster]
set state_width  [expr {[$master getWidth] / double($dbu)}]
set state_pairs  [expr {2 * [llength $paths]}]
set state_west   [expr {$core_x1 - $state_pairs * (2 * $state_width + $state_channel) \
                          - ($state_pairs - 1) * $pair_gap - 6 * $site_width}]
set state_west   [expr {$core_x0 + floor(($state_west - $core_x0) / $site_width) * $site_width}]

# ------------------------------------------------------------------------------
# Reference banks
# ------------------------------------------------------------------------------

# Two pairs per path ending at the reference region's east edge, path 0 on
# the south edge and path 1 on the north edge. Three sites absorb the rounding
# up to the site grid.
set master [[lindex [array get banks compare,*] 1] getMaster]
set ref_width  [expr {[$master getWidth] / double($dbu)}]
set ref_height [expr {[$master getHeight] / double($dbu)}]
set ref_pair   [expr {2 * $ref_width + $reference_channel}]
set ref_x      [expr {$state_west - 2 * $ref_pair - 2 * $pair_gap - 3 * $site_width}]
if {$ref_x < $state_west - $reference_width} {
    error "macros.tcl: the reference pairs do not fit the [format %.0f $reference_width] um region"
}
foreach path $paths {
    set y [expr {$path == 0 ? $core_y0 : [under_edge $core_y1 $ref_height $m4_pitch]}]
    set x [place_pair $banks(compare,$path,0) $banks(compare,$path,1) $ref_x $y $reference_channel $grid]
    place_pair $banks(compare,$path,2) $banks(compare,$path,3) [expr {$x + $pair_gap}] $y $reference_channel $grid
}

# ------------------------------------------------------------------------------
# State banks
# ------------------------------------------------------------------------------

# Pairs from west to east: path 0 banks 0-1, path 1 banks 0-1, path 0 banks
# 2-3, path 1 banks 2-3. Neighbouring pairs stand back to back, where no bank
# has pins, so that no sliver of rows is left between them.
set master [[lindex [array get banks welford,*] 1] getMaster]
set state_height [expr {[$master getHeight] / double($dbu)}]
set pairs {}
foreach first {0 2} {
    foreach path $paths {
        lappend pairs [list $path $first]
    }
}
set x [expr {$state_west - $pair_gap}]
foreach pair $pairs {
    lassign $pair path first
    set y [expr {$path == 0 ? $core_y0 : [under_edge $core_y1 $state_height $m4_pitch]}]
    set x [place_pair $banks(welford,$path,$first) $banks(welford,$path,[expr {$first + 1}]) \
        [expr {$x + $pair_gap}] $y $state_channel $grid]
}
if {$x > $core_x1} {
    error "macros.tcl: the state banks end at x = [format %.2f $x] um, past the core"
}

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
