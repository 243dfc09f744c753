# ------------------------------------------------------------------------------
# pdn.tcl : power grid on M8 and M9 over the rails and banks
# ------------------------------------------------------------------------------

# Strap sizes: see the derivation at the end of this file.

# The grid is built in three passes, each on the wires of the one before:
# the rails with the M9 straps, then the M8 straps, then the banks. With M8
# in the first pass the rails would have to reach M8, which horizontal straps
# over horizontal rails cannot do, and with the banks in the same pass as M8
# no M8 strap is drawn. The flow's own pdngen call at the end finds only the
# finished wires.

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Rails and M9 straps
# ------------------------------------------------------------------------------

# Signals keep M1 to M7; the M9 straps reach the rails through via stacks.
# Stacks are two cuts wide so that they take few of the M3 to M7 tracks under
# the straps. A cut pitch of 0.114 um keeps the V6 and V8 cuts of every stack
# apart by the deck's spacing.
#
# The kit's V5 rule (M6_M5) holds M5 to its minimum width of 0.024 um, which
# leaves room for one cut whatever the pitch, so it is barred and the fixed
# VIA56 cut is arrayed instead, like the cuts of the other layers.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2 -dont_use_vias {M6_M5$}
pdngen

# ------------------------------------------------------------------------------
# Rail ends under strap edges
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc supply_boxes {net layer {type ""}} {
    set boxes {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
                && ($type eq "" || [$box getWireShapeType] eq $type)} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

# Where the edge of an M9 strap lies just past the end of a row, the crossing
# with the rail is too narrow for a stack, and the generator drops the stack
# or draws it one cut wide. Such a rail is lengthened on M2 into
# the halo until 0.3 um of it lies under the strap, at least 0.2 um short of
# the bank, and the stack is drawn again on the longer rail.
set stack_width    [expr {round(0.30 * $dbu)}]
set bank_clearance [expr {round(0.20 * $dbu)}]
set m2 [[ord::get_db_tech] findLayer M2]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getBBox]
    }
}

set lengthened 0
foreach net {VDD VSS} {
    set straps [supply_boxes $net M9]
    set narrow {}
    foreach rail [supply_boxes $net M2 FOLLOWPIN] {
        set x0 [$rail xMin]
        set x1 [$rail xMax]
        set y0 [$rail yMin]
        set y1 [$rail yMax]
        set crossings {}
        foreach strap $straps {
            set sx0 [$strap xMin]
            set sx1 [$strap xMax]
            if {$sx0 > $x0 && $sx0 < $x1 && $sx1 > $x1 && $x1 - $sx0 < $stack_width} {
                lappend crossings [list $sx0 $x1 $y0 $y1]
                set x1 [expr {$sx0 + $stack_width}]
            } elseif {$sx1 < $x1 && $sx1 > $x0 && $sx0 < $x0 && $sx1 - $x0 < $stack_width} {
                lappend crossings [list $x0 $sx1 $y0 $y1]
                set x0 [expr {$sx1 - $stack_width}]
            }
        }
        if {$crossings eq ""} {
            continue
        }
        set clear 1
        foreach bank $banks {
            if {$x0 < [$bank xMax] + $bank_clearance && $x1 > [$bank xMin] - $bank_clearance
                && $y0 < [$bank yMax] && $y1 > [$bank yMin]} {
                set clear 0
            }
        }
        if {$clear} {
            set wire [$rail getSWire]
            odb::dbSBox_destroy $rail
            odb::dbSBox_create $wire $m2 $x0 $y0 $x1 $y1 FOLLOWPIN
            lappend narrow {*}$crossings
            incr lengthened
        }
    }

    # The dropped or one-cut stacks leave vias and minimum-area patches behind
    set margin [expr {round(0.1 * $dbu)}]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box getWireShapeType] eq "FOLLOWPIN" || (![$box isVia] && [$box getWireShapeType] ne "DRCFILL")} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach crossing $narrow {
                lassign $crossing cx0 cx1 cy0 cy1
                if {$y > $cy0 && $y < $cy1 && $x > $cx0 - $margin && $x < $cx1 + $margin} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "pdn.tcl: $lengthened rails lengthened under the edge of an M9 strap"

# The generator takes the M2 of the rails' own M1 to M2 vias for rails of
# their own, and would stack on them too where they stop short of a longer
# rail. Those vias are therefore lifted out while the stacks are drawn on the
# finished wires, and put back after.
if {$lengthened > 0} {
    set rail_vias {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    lappend rail_vias [list $wire $via {*}[$box getViaXY]]
                    odb::dbSBox_destroy $box
                }
            }
        }
    }

    pdngen -reset
    define_pdn_grid -existing
    add_pdn_connect -layers {M2 M9} -cut_pitch 0.114 -max_columns 2 -dont_use_vias {M6_M5$}
    pdngen

    foreach entry $rail_vias {
        lassign $entry wire via x y
        odb::dbSBox_create $wire $via $x $y FOLLOWPIN
    }
}

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# The banks' supplies are lines across them on M4, 0.768 um apart for each
# net. Every line draws current, so every line gets a stack at each M9 strap
# of its net that crosses the bank. With the banks in one row and the
# logic in the open bands beside it, no signal needs the tracks over the
# banks that the stacks take. Six cuts is the widest stack whose pads on M5
# and M7 stay within the 0.64 um that the deck allows across a vertical
# layer (M7.W.2).
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name banks -macro -cells {fakeram7_256x32 fakeram_256x128} \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M9} -cut_pitch 0.114 -max_columns 6 -dont_use_vias {M6_M5$}
pdngen

# ------------------------------------------------------------------------------
# M8 straps
# ------------------------------------------------------------------------------

# M8 runs in the direction of the rails and of the banks' lines, so a stack
# from either to M9 passes M8 exactly above its own line. Every rail and
# every bank line therefore gets an M8 strap of its own net straight above
# it, as wide as the spacing to the neighbouring lines of the other net
# allows, and the stacks join it to the M9 straps wherever they cross. M8
# then carries current across the M9 straps over the whole core. A wider
# strap would cover lines of the other net and cut their stacks off.
#   rails       0.27 um apart, strap 0.22 um, spacing 0.05 um
#   bank lines  0.384 um apart, strap 0.30 um, spacing 0.084 um
set m8 [[ord::get_db_tech] findLayer M8]
set rail_strap [expr {round(0.22 * $dbu)}]
set line_strap [expr {round(0.30 * $dbu)}]

# A bank's straps reach 0.2 um past its edges, so that they join those of a
# bank standing back to back with it (0.12 um away, with its lines on the
# same lattice) and a narrow bank draws on its neighbour's M9 straps too.
# On the pin side they end inside the 1.08 um halo, short of the rails.
set line_reach [expr {round(0.2 * $dbu)}]

proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}

proc add_strap {swire layer x0 x1 y width} {
    set half [expr {$width / 2}]
    odb::dbSBox_create $swire $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
}

# M8 pads of the rail stacks, by rail, with the patches that the grid
# generator adds to them for minimum area. At the end of a rail, where an M9
# strap only just overlaps it, a patch sticks out past the rail by 0.045 um,
# and the notch that this leaves in the strap breaks M8.S.5 against the
# straps beside it. The rail's strap therefore covers its pads and patches.
proc rail_pads {net} {
    set block [ord::get_db_block]
    set pads [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "DRCFILL"} {
                dict lappend pads [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
                continue
            }
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            lassign [$box getViaXY] x y
            foreach shape [[$box getBlockVia] getBoxes] {
                if {[[$shape getTechLayer] getName] eq "M8"} {
                    dict lappend pads [expr {$y + ([$shape yMin] + [$shape yMax]) / 2}] \
                        [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
                }
            }
        }
    }
    return $pads
}

set pad_reach [expr {round(0.2 * $dbu)}]
foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set pads [rail_pads $net]
    set rails 0
    set widened 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set x0 [$box xMin]
                set x1 [$box xMax]
                if {[dict exists $pads $y]} {
                    foreach pad [dict get $pads $y] {
                        lassign $pad pad_x0 pad_x1
                        if {$pad_x1 >= $x0 - $pad_reach && $pad_x0 <= $x1 + $pad_reach
                            && ($pad_x0 < $x0 || $pad_x1 > $x1)} {
                            set x0 [expr {min($x0, $pad_x0)}]
                            set x1 [expr {max($x1, $pad_x1)}]
                            incr widened
                        }
                    }
                }
                add_strap $swire $m8 $x0 $x1 $y $rail_strap
                incr rails
            }
        }
    }
    puts "pdn.tcl: $net rail straps reach over $widened stack pads past their rails"
    set lines 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getName] ne $net} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] ne "M4"} {
                        continue
                    }
                    set rect [$geometry getBox]
                    $transform apply $rect
                    add_strap $swire $m8 [expr {[$rect xMin] - $line_reach}] [expr {[$rect xMax] + $line_reach}] \
                        [expr {([$rect yMin] + [$rect yMax]) / 2}] $line_strap
                    incr lines
                }
            }
        }
    }
    puts "pdn.tcl: $net M8 straps over $rails rail pieces and $lines bank lines"
}

# The bank pass puts stacks only where an M4 line lies under an M9 strap.
# An M9 strap over the edge of a bank, where the lines stop short of it,
# therefore crosses the bank's M8 straps without a via, and a bump on that
# strap feeds the bank only through the next strap. Every crossing of a
# bank's M8 strap with a whole M9 strap of its net gets the top via of the
# bank stacks, the tallest of the wide M8 to M9 vias (the rail stacks' are
# lower).
proc via_origin_offset {box} {
    lassign [$box getViaXY] x y
    list [expr {$x - ([$box xMin] + [$box xMax]) / 2}] [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
}

foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set m9_straps {}
    set m8_vias {}
    set template ""
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                if {[via_bottom $box] eq "M8"} {
                    lappend m8_vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {[$box getDX] >= 1000 && [$box getDY] < $line_strap
                        && ($template eq "" || [$box getDY] > [$template getDY])} {
                        set template $box
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend m9_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {$template eq ""} {
        error "pdn.tcl: no bank stack via on $net to copy"
    }
    set via [$template getBlockVia]
    lassign [via_origin_offset $template] offset_x offset_y
    set added 0
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getDY] != $line_strap} {
            continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach strap $m9_straps {
            lassign $strap x0 y0 x1 y1
            if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y < $y0 || $y > $y1} {
                continue
            }
            set joined 0
            foreach cut $m8_vias {
                lassign $cut vx0 vy0 vx1 vy1
                if {$vx1 > $x0 && $vx0 < $x1 && $vy0 <= $y && $vy1 >= $y} {
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2 + $offset_x}] [expr {$y + $offset_y}] STRIPE
                incr added
            }
        }
    }
    puts "pdn.tcl: $net gains $added M8 to M9 vias where a bank's M8 strap crosses an M9 strap without a stack"
}

# A line whose stacks were all dropped (at the ends of a bank, beside the
# next bank) would leave its strap floating, so such straps are removed.
foreach net {VDD VSS} {
    set stacks [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [via_bottom $box] eq "M8"} {
                dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set removed 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getDY] < $rail_strap} {
                continue
            }
            set held 0
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[dict exists $stacks $y]} {
                foreach x [dict get $stacks $y] {
                    if {$x > [$box xMin] && $x < [$box xMax]} {
                        set held 1
                        break
                    }
                }
            }
            if {!$held} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "pdn.tcl: $net loses $removed M8 straps that no stack reaches"
}

# ------------------------------------------------------------------------------
# Joins across the halos
# ------------------------------------------------------------------------------

# The banks' M8 straps follow their lines, 0.768 um apart, and those of the
# channel rails follow the rows, 0.54 um apart, so the two never meet on
# M8, and a bank draws only through the M9 straps that cross it. Where no
# bump lies over those straps, its current comes down them from the bands.
# The halo between a bank's pin edge and the channel's rails holds no other
# M8, so a spine there joins one net's bank straps to its rail straps, and
# the M9 straps over the channel feed the bank too. A spine can join only
# one net, since the other net's straps would have to cross it: VSS beside
# a bank whose pins face east (the west bank of a pair), VDD beside one whose
# pins face west. It is up to 0.4 um wide, below the width at which M8 needs
# more than the minimum spacing, and at least 0.1 um from every strap end
# beside it. Where the rows come closer than that to the bank, there is no
# spine.
#
# The pin edge is taken from the master's signal pins through the instance's
# transform: the banks' pins lie on the west edge in R0 and MX and on the east
# edge in MY and R180.
proc pin_edge {inst} {
    set transform [$inst getTransform]
    set sum 0
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [$geometry getBox]
                $transform apply $rect
                incr sum [expr {[$rect xMin] + [$rect xMax]}]
                incr count 2
            }
        }
    }
    set box [$inst getBBox]
    if {$count > 0 && 2 * $sum > $count * ([$box xMin] + [$box xMax])} {
        return east
    }
    return west
}

set spine_width  [expr {round(0.40 * $dbu)}]
set spine_margin [expr {round(0.10 * $dbu)}]
set spine_inset  [expr {round(0.20 * $dbu)}]
set spine_end    [expr {round(0.05 * $dbu)}]
set rail_reach   [expr {round(1.3 * $dbu)}]
set joined [dict create VDD 0 VSS 0]
set skipped 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set spine_y0 [expr {[$box yMin] + $spine_inset}]
    set spine_y1 [expr {[$box yMax] - $spine_inset}]
    if {[pin_edge $inst] eq "east"} {
        set net VSS
        set edge [$box xMax]
        set free_x0 [expr {$edge + $line_reach}]
        set free_x1 [expr {$edge + $rail_reach}]
    } else {
        set net VDD
        set edge [$box xMin]
        set free_x0 [expr {$edge - $rail_reach}]
        set free_x1 [expr {$edge - $line_reach}]
    }

    # The rows reach closer to some banks than to others, so the free width
    # ends at the nearest rail strap of either net.
    foreach rail_net {VDD VSS} {
        foreach strap [[lindex [[$block findNet $rail_net] getSWires] 0] getWires] {
            if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M8" || [$strap getDY] != $rail_strap} {
                continue
            }
            if {[$strap yMax] < $spine_y0 || [$strap yMin] > $spine_y1} {
                continue
            }
            if {[$strap xMax] > $free_x0 && [$strap xMin] < $free_x1} {
                if {$net eq "VSS"} {
                    set free_x1 [expr {min($free_x1, [$strap xMin])}]
                } else {
                    set free_x0 [expr {max($free_x0, [$strap xMax])}]
                }
            }
        }
    }
    set width [expr {min($spine_width, $free_x1 - $free_x0 - 2 * $spine_margin)}]
    if {$width < 2 * $spine_margin} {
        incr skipped
        continue
    }
    set spine_mid [expr {($free_x0 + $free_x1) / 2}]
    set spine_x0 [expr {$spine_mid - $width / 2}]
    set spine_x1 [expr {$spine_x0 + $width}]

    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach strap [$swire getWires] {
        if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M8"} {
            continue
        }
        set y0 [$strap yMin]
        set y1 [$strap yMax]
        if {$y0 < $spine_y0 + $spine_end || $y1 > $spine_y1 - $spine_end} {
            continue
        }
        set x0 [$strap xMin]
        set x1 [$strap xMax]
        # bank strap ending in the halo, or rail strap starting beyond the spine
        if {[$strap getDY] == $line_strap && $net eq "VSS" && abs($x1 - $edge) < $line_reach + 100} {
            set bridge [list [expr {$x1 - $line_reach}] $spine_mid]
        } elseif {[$strap getDY] == $line_strap && $net eq "VDD" && abs($x0 - $edge) < $line_reach + 100} {
            set bridge [list $spine_mid [expr {$x0 + $line_reach}]]
        } elseif {[$strap getDY] == $rail_strap && $net eq "VSS" && $x0 > $spine_x1 && $x0 - $edge < $rail_reach + $rail_strap} {
            set bridge [list $spine_mid [expr {$x0 + $rail_strap}]]
        } elseif {[$strap getDY] == $rail_strap && $net eq "VDD" && $x1 < $spine_x0 && $edge - $x1 < $rail_reach + $rail_strap} {
            set bridge [list [expr {$x1 - $rail_strap}] $spine_mid]
        } else {
            continue
        }
        odb::dbSBox_create $swire $m8 [lindex $bridge 0] $y0 [lindex $bridge 1] $y1 STRIPE
        dict incr joined $net
    }
    odb::dbSBox_create $swire $m8 $spine_x0 $spine_y0 $spine_x1 $spine_y1 STRIPE
}
puts "pdn.tcl: spines in the halos join [dict get $joined VDD] VDD and [dict get $joined VSS] VSS straps, $skipped halos too narrow"

pdngen -reset
define_pdn_grid -existing

# ------------------------------------------------------------------------------
# Rail stack check
# ------------------------------------------------------------------------------

# Every crossing of a rail with an M9 strap of its net must hold a stack of at
# least two cuts on each via layer from M2 to M9. The flow stops otherwise,
# since a strap without its stacks still passes the grid's connectivity
# check while the rails carry its current sideways.
proc cut_count {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    set cuts 0
    foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
            incr cuts
        }
    }
    return $cuts
}

set stack_layers {M2 M3 M4 M5 M6 M7 M8}
set faults 0
foreach net {VDD VSS} {
    set cuts [dict create]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] && [$box getWireShapeType] ne "FOLLOWPIN"} {
                lassign [$box getViaXY] x y
                dict lappend cuts "[via_bottom $box] $y" [list $x [cut_count $box]]
            }
        }
    }
    set rails [supply_boxes $net M2 FOLLOWPIN]
    set straps 0
    set stacks 0
    foreach strap [supply_boxes $net M9] {
        set sx0 [$strap xMin]
        set sx1 [$strap xMax]
        set crossed 0
        set missing 0
        foreach rail $rails {
            set x0 [expr {max($sx0, [$rail xMin])}]
            set x1 [expr {min($sx1, [$rail xMax])}]
            if {$x0 >= $x1} {
                continue
            }
            incr crossed
            set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
            foreach layer $stack_layers {
                set sum 0
                if {[dict exists $cuts "$layer $y"]} {
                    foreach via [dict get $cuts "$layer $y"] {
                        lassign $via x count
                        if {$x >= $x0 && $x <= $x1} {
                            incr sum $count
                        }
                    }
                }
                if {$sum < 2} {
                    incr missing
                    break
                }
            }
        }
        if {$crossed == 0} {
            continue
        }
        incr straps
        incr stacks [expr {$crossed - $missing}]
        if {$missing > 0} {
            set x [format %.3f [expr {($sx0 + $sx1) / 2.0 / $dbu}]]
            puts "pdn.tcl: $net M9 strap at x = $x um lacks $missing of its $crossed rail stacks"
            incr faults
        }
    }
    puts "pdn.tcl: $net has $stacks rail stacks under $straps M9 straps over rows"
}
if {$faults > 0} {
    error "pdn.tcl: $faults M9 straps over rows lack rail stacks"
}

# ------------------------------------------------------------------------------
# Derivation
# ------------------------------------------------------------------------------

# Budget: 3% of 0.7 V, 21 mV on each rail, at 195 mW (279 mA a rail), the
# banks at their own Liberty power plus 3 or 6 mW each.
#
# Mesh: M9 0.401 x 5.4 / 1.6 = 1.35 ohm a square north to south, the M8
# straps over the rails 0.401 x 0.54 / 0.22 = 0.98 ohm a square east to west.
# Sixteen bumps a net feed 17.4 mA each over a radius of 29.7 um from 8 um:
# 17.4 mA x 1.15 / (2 pi) x (ln(29.7 / 8) - 0.5) = 2.6 mV.
# Rail stacks: 10.5 uA through 40 ohm (two cuts on seven via layers), 0.4 mV.
# Rails: 1.95 uA/um fed every 5.4 um through 28 ohm/um, 0.2 mV.
# Bank stacks: a 256x32 bank at 6 mW puts up to 150 uA through one stack of
# six cuts on every via layer (7.7 ohm), 1.2 mV, and its line up to 0.3 mV.
#
# The median cell is so at about 3 mV. The reference pairs draw four times
# the block's average density, which puts their banks at about 4 x 2.6 +
# 1.5 = 12 mV before the distance to the nearest bump. A bank island with no
# bump over its straps and no join to a channel adds about 19 mV to that.
