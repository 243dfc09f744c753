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
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
pdngen

# ------------------------------------------------------------------------------
# M8 straps
# ------------------------------------------------------------------------------

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen

# ------------------------------------------------------------------------------
# M8 gaps over the banks
# ------------------------------------------------------------------------------

# The banks' supply lines run along M4 in the direction of M8, so a stack
# from an M9 strap to a bank line cannot pass an M8 strap of the other net
# and pdngen drops it. Over every bank and 0.5 um around it, three of every
# four M8 straps of each net are cut out, with their M8 to M9 vias. The
# fourth stays whole, because the state banks stand alternately at the south
# and north edges and M8 is the only layer that joins the columns between
# them. Pieces that are left without a via to M9 are removed.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {round(0.5 * $dbu)}]
set keep_every 4

proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}

proc covers {box x0 y0 x1 y1} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

set gaps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend gaps [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

foreach net {VDD VSS} {
    set rows {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend rows [$box yMin]
            }
        }
    }
    set rows [lsort -integer -unique $rows]
    for {set index 0} {$index < [llength $rows]} {incr index $keep_every} {
        set whole($net,[lindex $rows $index]) 1
    }
}

foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set vias   {}
        set pieces {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[via_bottom $box] eq "M8"} {
                    lappend vias $box
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne "M8" || [info exists whole($net,[$box yMin])]} {
                continue
            }
            set spans [list [list [$box xMin] [$box xMax]]]
            foreach gap $gaps {
                lassign $gap x0 y0 x1 y1
                if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
                    continue
                }
                set rest {}
                foreach span $spans {
                    lassign $span a b
                    if {$b <= $x0 || $a >= $x1} {
                        lappend rest $span
                        continue
                    }
                    if {$a < $x0} {
                        lappend rest [list $a $x0]
                    }
                    if {$b > $x1} {
                        lappend rest [list $x1 $b]
                    }
                }
                set spans $rest
            }
            if {$spans eq [list [list [$box xMin] [$box xMax]]]} {
                continue
            }
            foreach span $spans {
                lappend pieces [list [$box getTechLayer] {*}$span [$box yMin] [$box yMax] [$box getWireShapeType]]
            }
            odb::dbSBox_destroy $box
        }
        foreach piece $pieces {
            lassign $piece layer a b y0 y1 type
            foreach via $vias {
                if {[covers $via $a $y0 $b $y1]} {
                    odb::dbSBox_create $swire $layer $a $y0 $b $y1 $type
                    break
                }
            }
        }
    }
}

foreach net {VDD VSS} {
    set straps {}
    set vias   {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[via_bottom $box] eq "M8"} {
                    lappend vias $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M8"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set removed 0
    foreach via $vias {
        set held 0
        foreach strap $straps {
            if {[covers $via {*}$strap]} {
                set held 1
                break
            }
        }
        if {!$held} {
            odb::dbSBox_destroy $via
            incr removed
        }
    }
    puts "pdn.tcl: $net loses $removed M8 to M9 vias over the banks"
}

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# The banks' supplies run across them on M4. Every M9 strap that crosses a
# bank drops a stack onto each of its M4 supply lines that no remaining M8
# strap of the other net covers; at a 5.4 um pitch each bank, 8.36 um wide or
# more, is crossed by straps of both nets.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name banks -macro -cells {fakeram7_256x32 fakeram_256x128} \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
pdngen

# Stacks on every supply line close half of the M6 tracks over the banks,
# and all signals into the pockets between banks cross them on M5 to M7
# (global route then overflowed by 2,153 tracks). Stacks are kept on every
# fourth line of each net over the 256x128 banks and every second over the
# 256x32 banks, about 60 and 20 for each net and bank. A stack is removed
# whole, with its pads on M5 to M8, found within a strap's half width and a
# line's half pitch of its M4 cut.
set line_pitch [expr {round(0.768 * $dbu)}]
set reach_x    [expr {round(0.85 * $dbu)}]
set reach_y    [expr {round(0.15 * $dbu)}]
set pad_height [expr {round(0.6 * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box  [$inst getBBox]
        set step [expr {[$box getDY] > 60 * $dbu ? 4 : 2}]
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $step]
    }
}

foreach net {VDD VSS} {
    set cuts   {}
    set shapes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                set bottom [via_bottom $box]
                if {$bottom eq "M4"} {
                    lappend cuts [list $x $y]
                }
                if {$bottom in {M4 M5 M6 M7 M8}} {
                    lappend shapes [list $box $x $y]
                }
            } elseif {[[$box getTechLayer] getName] in {M5 M6 M7 M8}
                      && [$box getDX] < $reach_x && [$box getDY] < $pad_height} {
                lappend shapes [list $box $x $y]
            }
        }
    }
    set over_banks 0
    set dropped {}
    foreach cut $cuts {
        lassign $cut x y
        foreach bank $banks {
            lassign $bank x0 y0 x1 y1 step
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                incr over_banks
                if {(($y - $y0) / $line_pitch) % $step} {
                    lappend dropped $cut
                }
                break
            }
        }
    }
    foreach shape $shapes {
        lassign $shape box x y
        foreach cut $dropped {
            lassign $cut cut_x cut_y
            if {abs($x - $cut_x) < $reach_x && abs($y - $cut_y) < $reach_y} {
                odb::dbSBox_destroy $box
                break
            }
        }
    }
    puts "pdn.tcl: $net keeps [expr {$over_banks - [llength $dropped]}] of $over_banks bank stacks"
}

pdngen -reset
define_pdn_grid -existing

# ------------------------------------------------------------------------------
# Derivation
# ------------------------------------------------------------------------------

# Budget: 3% of 0.7 V, 21 mV on each rail.
#
# Load: the banks take 8 x 3 + 8 x 6 = 72 mW. The first synthesis estimates
# the standard cells at 206 mW (slow corner, the synthesis tool's default
# activity), so the grid is sized for about 280 mW, 0.40 A on each rail over
# the 44,400 um2 core.
#
# Feed: bumps on a 40 um chessboard (7 x 3), so each rail has 10 or 11 bumps,
# one for every 4,200 um2 (radius 36.7 um), carrying about 40 mA each. A bump
# is a 16 um pad over the straps (radius 8 um).
#
# Mesh: M8 and M9 both at about 0.4 ohm a square; straps 1.6 um wide every
# 5.4 um for each net give 0.4 x 5.4 / 1.6 = 1.35 ohm a square in each
# direction. The drop from a bump to the edge of its share of the mesh is
#   I R / (2 pi) x (ln(36.7 / 8) - 0.5) = 0.040 x 1.35 / 6.28 x 1.02 = 8.8 mV.
# Rails: a stack feeds 5.4 um of rail on each side, 13 uA at the estimated
# current density, through about 80 ohm of single cuts (two cuts wide here),
# and the M1 and M2 rails add under 0.5 mV, together about 1 mV.
# Banks: a 256x128 bank draws 8.6 mA on each rail through about 60 stacks
# of two cuts from M4 to M9, about 23 ohm each, which adds 3 mV; a 256x32
# bank draws 4.3 mA through about 20, which adds 5 mV.
#
# Total about 10 mV, 1.4% of the supply, which leaves half of the budget for
# the load's uncertainty before a workload has been run.
