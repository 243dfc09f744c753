# ------------------------------------------------------------------------------
# picture_boxes.tcl : cell, bank and pin boxes for the layout picture
# ------------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out   [open $::env(PICTURE_BOXES) w]

puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Spares that a metal-only change used, when it lists them
set used {}
if {[info exists ::env(PICTURE_USED_SPARES)]} {
    set handle [open $::env(PICTURE_USED_SPARES)]
    set used [split [string trim [read $handle]] "\n"]
    close $handle
}

# Cells by path, and the spare modules; taps, end caps and fill are left out
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
        set kind bank
    } elseif {[$master isFiller] || [$master isEndCap] || [regexp {TAP|DECAP|FILL} [$master getName]]} {
        continue
    } elseif {[string match spare_* $name] && $name in $used} {
        set kind spare_used
    } elseif {[string match spare_* $name]} {
        set kind spare
    } elseif {[regexp {^g_path\\?\[0} $name]} {
        set kind path0
    } elseif {[regexp {^g_path\\?\[1} $name]} {
        set kind path1
    } else {
        set kind shared
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out
