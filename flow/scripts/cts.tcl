# ------------------------------------------------------------------------------
# cts.tcl : clock tree preparation before the tree builder
# ------------------------------------------------------------------------------

# Clock wires are routed on M4 and above, so the tree is sized with M5's
# resistance rather than the platform's mean over all layers, which is two
# and a half times higher.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The builder would put the banks on a tree of their own, clocked far from
# their interface registers. Their clock pins are taken off here and hung on
# the register tree after it is built (post_cts.tcl), ahead of the registers.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts.tcl: bank [$inst getName] has no clock"
    }
    lappend bank_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
}
set ::bank_clocks $bank_clocks
puts "cts.tcl: [llength $bank_clocks] bank clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Path clock gates, one for the registers and one for the banks
# ------------------------------------------------------------------------------

# Each path's gate drives its datapath and its banks. The banks must be
# clocked well ahead of their interface registers (section 11.1 of the
# specification), and a subtree of their own would be balanced against the
# registers. The gate is therefore copied, with the same clock, enable and
# test enable: the copy takes the registers and stands at their centre, and
# the original keeps the banks and stands at theirs (post_cts.tcl joins them).
# Copies for clusters of 24, 192 and 384 sinks shortened the tree by up to
# 20 ps more, but parted neighbouring pipeline stages, which then needed up
# to twice the hold buffers (run 15).
set copy_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]

proc centre_of_pins {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_path\[(\d+)\]\.u_path\.u_clock_gate\.u_icg$} $name -> path]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set copy_name "path_register_clock_gate_$path"
    set copy [odb::dbInst_create $block $copy_master $copy_name]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${copy_name}_clock"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation {*}[centre_of_pins $sinks]
    $copy setPlacementStatus PLACED

    set bank_pins {}
    foreach entry $::bank_clocks {
        lassign $entry bank_name root_name
        if {$root_name eq [$gated getName]} {
            lappend bank_pins [[$block findInst $bank_name] findITerm clk]
        }
    }
    $inst setLocation {*}[centre_of_pins $bank_pins]
    $inst setPlacementStatus PLACED
    puts [format "cts.tcl: %s copied for its %d registers, the original kept for %d banks" \
        $name [llength $sinks] [llength $bank_pins]]
}
global_connect
detailed_placement
