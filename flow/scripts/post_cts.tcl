# ------------------------------------------------------------------------------
# post_cts.tcl : bank branches, port register balance, timing repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
estimate_parasitics -placement

proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ------------------------------------------------------------------------------
# Bank branches
# ------------------------------------------------------------------------------

# The banks of each path take their clock from the root of their path's gated
# tree, through a branch buffer beside the path's clock gate and one buffer
# in the channel of each face-to-face pair. That puts them well ahead of the
# registers, whose arrival comes after the full tree: the lead meets the
# banks' input hold (55 ps derated, 8 ps uncertainty) by skew, and stays well
# inside the read path's own hold, since a read takes 196 ps at the least.
set branch_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set pair_master   [$db findMaster BUFx12_ASAP7_75t_SL]
set pair_reach    [expr {20 * $dbu}]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_buffer {master name input location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $net
}

set roots [dict create]
foreach entry $::bank_clocks {
    lassign $entry bank_name root_name
    dict lappend roots $root_name [$block findInst $bank_name]
}
set path_index 0
dict for {root_name banks} $roots {
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
        error "post_cts.tcl: bank clock net $root_name is gone"
    }
    set gate_location {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate_location [[$iterm getInst] getLocation]
        }
    }
    if {$gate_location eq {}} {
        error "post_cts.tcl: bank clock net $root_name has no driver"
    }
    set branch [new_buffer $branch_master "bank_clock_branch_$path_index" $root $gate_location]

    # Pairs: banks whose clock pins face each other across a channel
    set pairs {}
    foreach bank $banks {
        set pin [$bank findITerm clk]
        lassign [pin_centre $pin] x y
        set joined 0
        for {set index 0} {$index < [llength $pairs]} {incr index} {
            lassign [lindex $pairs $index] pair_x pair_y pins
            if {abs($pair_x - $x) + abs($pair_y - $y) < $pair_reach} {
                lset pairs $index [list $pair_x $pair_y [concat $pins [list $pin]]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend pairs [list $x $y [list $pin]]
        }
    }
    set pair_index 0
    foreach pair $pairs {
        lassign $pair x y pins
        set tap [new_buffer $pair_master "bank_clock_pair_${path_index}_$pair_index" $branch [list $x $y]]
        foreach pin $pins {
            $pin connect $tap
        }
        incr pair_index
    }
    puts "post_cts.tcl: $root_name drives [llength $banks] banks in [llength $pairs] pairs"
    incr path_index
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $::bank_clocks {
    lassign $entry bank_name root_name
    set pin [[$block findInst $bank_name] findITerm clk]
    puts [format "post_cts.tcl: %s clocked at %.1f ps" [string map {\\ {}} $bank_name] \
        [clock_arrival [sta::db_to_sta_pin $pin]]]
}

# ------------------------------------------------------------------------------
# Gated roots
# ------------------------------------------------------------------------------

# The tree builder starts every gated net with its root buffer, the BUFx24
# of the build, and most inferred gates serve eight flip-flops or fewer, which
# that buffer then drives alone. Such a root is taken down to the smallest
# buffer that gives its flip-flops the same clock arrival within 2 ps, so that
# the balance of the tree stays as built. The candidates run from small to
# large; a root that none matches keeps the one that comes nearest, and
# the timing repair below sees its flip-flops where they then arrive.
#
# A root over port registers or registers that drive bank inputs is taken
# down only where a buffer matches within 2 ps, since their balance against
# the mean and the banks' clock lead are set by the tree as built.
proc port_clock_pins {} {
    set owner [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set owner [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set pins [dict create]
    set inputs [get_ports -filter "direction == input" {dig_* res_*}]
    set outputs [get_ports -filter "direction == output" {dig_* res_*}]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $owner $name]} {
            dict set pins $name [dict get $owner $name]
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $owner $name]} {
            dict set pins $name [dict get $owner $name]
        }
    }
    return [dict values $pins]
}

set kept_registers [dict create]
foreach pin [port_clock_pins] {
    dict set kept_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
set bank_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend bank_inputs [sta::db_to_sta_pin $iterm]
        }
    }
}
foreach pin [get_fanin -to $bank_inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        dict set kept_registers [[sta::sta_to_db_inst $cell] getName] 1
    }
}
puts "post_cts.tcl: [dict size $kept_registers] port and bank interface registers, whose roots need a match"

set root_candidates {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                     BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set root_tolerance 2.0
set small_root_loads 8
set swapped [dict create]
set deltas {}
proc mean_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival [sta::db_to_sta_pin $pin]]
        if {$arrival eq ""} {
            error "post_cts.tcl: no clock arrival at [[$pin getInst] getName]"
        }
        lappend arrivals $arrival
    }
    return [mean $arrivals]
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    set original [$root getMaster]
    if {![string match BUFx24* [$original getName]]} {
        continue
    }
    set sinks {}
    set only_flops 1
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend sinks $iterm
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set only_flops 0
        }
    }
    if {!$only_flops || [llength $sinks] > $small_root_loads} {
        continue
    }
    set kept 0
    foreach sink $sinks {
        if {[dict exists $kept_registers [[$sink getInst] getName]]} {
            set kept 1
        }
    }
    set before [mean_arrival $sinks]
    set best $original
    set best_error -1
    foreach name $root_candidates {
        $root swapMaster [$db findMaster $name]
        set error [expr {abs([mean_arrival $sinks] - $before)}]
        if {$best_error < 0 || $error < $best_error} {
            set best [$db findMaster $name]
            set best_error $error
        }
        if {$error <= $root_tolerance} {
            break
        }
    }
    if {$kept && $best_error > $root_tolerance} {
        set best $original
    }
    $root swapMaster $best
    if {$best ne $original} {
        dict incr swapped [$best getName]
        lappend deltas [expr {[mean_arrival $sinks] - $before}]
    }
}
if {[dict size $swapped] > 0} {
    puts [format "post_cts.tcl: %d gated roots taken down (%s), mean clock arrival at their flip-flops moved %+.1f to %+.1f ps" \
        [llength $deltas] [join [lmap {name count} $swapped {format "%s %d" $name $count}] {, }] \
        [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas]]
}

# ------------------------------------------------------------------------------
# Small leaves
# ------------------------------------------------------------------------------

# The builder drives every leaf with a BUFx12 at least, also where a leaf
# holds a few flip-flops. Such a leaf buffer takes the smallest candidate
# that gives its flip-flops the same arrival within 2 ps, and stays as built
# where none does, so the tree keeps its balance.
set small_leaf_loads 12
set leaf_swapped [dict create]
set leaf_deltas {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set original [$inst getMaster]
    set sinks {}
    set only_flops 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend sinks $iterm
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set only_flops 0
        }
    }
    if {!$only_flops || [llength $sinks] == 0 || [llength $sinks] > $small_leaf_loads} {
        continue
    }
    set before [mean_arrival $sinks]
    set chosen $original
    foreach name $root_candidates {
        set master [$db findMaster $name]
        if {[$master getWidth] >= [$original getWidth]} {
            continue
        }
        $inst swapMaster $master
        if {abs([mean_arrival $sinks] - $before) <= $root_tolerance} {
            set chosen $master
            break
        }
    }
    $inst swapMaster $chosen
    if {$chosen ne $original} {
        dict incr leaf_swapped [$chosen getName]
        lappend leaf_deltas [expr {[mean_arrival $sinks] - $before}]
    }
}
if {[dict size $leaf_swapped] > 0} {
    puts [format "post_cts.tcl: %d small leaf buffers taken down (%s), mean clock arrival at their flip-flops moved %+.1f to %+.1f ps" \
        [llength $leaf_deltas] [join [lmap {name count} $leaf_swapped {format "%s %d" $name $count}] {, }] \
        [tcl::mathfunc::min {*}$leaf_deltas] [tcl::mathfunc::max {*}$leaf_deltas]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The digitizer and results registers lie 300 um apart at opposite edges, and
# their budgets count from their mean arrival, so they are held within 15 ps
# of it (half the 30 ps limit). Early registers are delayed by a buffer ahead
# of them on their own leaf net, round by round, until the spread fits.
set port_target 12.0
set port_buffer BUFx2_ASAP7_75t_SL

set port_pins [port_clock_pins]
for {set round 1} {$round <= 4} {incr round} {
    set arrivals [dict create]
    foreach pin $port_pins {
        dict set arrivals $pin [clock_arrival $pin]
    }
    set port_mean [mean [dict values $arrivals]]
    set early [dict create]
    set worst 0.0
    dict for {pin arrival} $arrivals {
        set worst [expr {max($worst, abs($arrival - $port_mean))}]
        if {$arrival < $port_mean - $port_target} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    puts [format "post_cts.tcl: round %d, %d port registers, mean arrival %.1f ps, largest deviation %.1f ps" \
        $round [llength $port_pins] $port_mean $worst]
    if {$worst <= $port_target || ![dict size $early]} {
        break
    }
    dict for {net pins} $early {
        insert_buffer -buffer_cell $port_buffer -load_pins $pins -buffer_name port_clock_delay \
            -net_name port_clock_delay
    }
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# ------------------------------------------------------------------------------
# Constraints on the built tree and timing repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the port registers, which only
# the built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
