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
# Path clock gates
# ------------------------------------------------------------------------------

# Each path's gate drives the whole subtree of its path, so it stands at the
# centre of its sinks and the subtree grows from there. The wrapper's RVT
# gate is taken to the SLVT ICGx3, which put the registers 20 to 30 ps
# earlier in the tree (run 15). Copies of the gate for the registers or for
# clusters of them shortened the tree too, but left the equivalence of the
# layout with the RTL unproved and cost hold buffers (run 15).
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_path\[\d+\]\.u_path\.u_clock_gate\.u_icg$} $name]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst swapMaster $gate_master
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "cts.tcl: %s (%s) at the centre of %d sinks, (%.1f, %.1f) um" $name [$gate_master getName] \
        [llength $xs] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement
