# ------------------------------------------------------------------------------
# eco_function.tcl : saturation flag ECO on the signed-off layout
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 7_eco.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getLocation]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

source $::env(ECO_PATCH)

# The database keeps the brackets of synthesized names escaped, and new
# cells and nets are named the same way
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco_function: no instance $name in the start database"
    }
    return $inst
}

# A net named by the patch: new, on an existing cell's output, or on a port
proc patch_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch -- $kind {
        net {
            set net [$block findNet [db_name $name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [db_name $name]]
            }
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco_function: $name/$pin drives no net"
            }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco_function: no port $name"
            }
            set net [$bterm getNet]

            # An input port drives only its buffer, whose output the new
            # logic taps
            if {[$bterm getIoType] eq "INPUT"} {
                set buffered ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                        set buffered [[[$iterm getInst] findITerm Y] getNet]
                    }
                }
                if {$buffered eq ""} {
                    error "eco_function: input port $name has no buffer"
                }
                set net $buffered
            }
        }
        default {
            error "eco_function: unknown reference $reference"
        }
    }
    return $net
}

proc new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_function: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco_function: $name exists already"
    }
    return $inst
}

set new_cells {}
foreach gate $eco_gates {
    lassign $gate name master connections
    set inst [new_inst $master $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_cells $inst
}

set new_registers {}
foreach register $eco_registers {
    lassign $register name master d_reference qn_reference peers
    set inst [new_inst $master $name]
    [$inst findITerm D]  connect [patch_net $d_reference]
    [$inst findITerm QN] connect [patch_net $qn_reference]
    lappend new_registers [list $inst $peers $name]
    lappend new_cells $inst
}

# ------------------------------------------------------------------------------
# Read data bit 4
# ------------------------------------------------------------------------------

# Revision 1 ORs its own register into bit 4 of the read data, ahead of the
# port's output buffer.
set port_net  [patch_net {port apb_prdata_o[4]}]
set bit4_net  [patch_net {pin u_apb_regs.rdata_bit4_q$_DFFE_PP_ QN}]
set port_buffer ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq ""} {
    error "eco_function: apb_prdata_o\[4\] has no output buffer"
}
set buffer_input [$port_buffer findITerm A]
set old_net [$buffer_input getNet]
set or_net [odb::dbNet_create $block eco1_apb_prdata_4]
set bit4_high [odb::dbNet_create $block eco1_rdata_bit4]
$buffer_input disconnect
$buffer_input connect $or_net
set inverter [new_inst INVx1_ASAP7_75t_L eco1_rdata_bit4_inverter]
[$inverter findITerm A] connect $bit4_net
[$inverter findITerm Y] connect $bit4_high
set or_gate [new_inst OR2x2_ASAP7_75t_L eco1_apb_prdata_4_or]
[$or_gate findITerm A] connect $old_net
[$or_gate findITerm B] connect $bit4_high
[$or_gate findITerm Y] connect $or_net
lappend new_cells $inverter $or_gate

# Ends of the new paths: the new registers' inputs and read data bit 4
set new_ends [get_ports {apb_prdata_o[4]}]
foreach item $new_registers {
    set name [string map {[ \\[ ] \\]} [lindex $item 2]]
    lappend new_ends {*}[get_pins $name/D]
}

proc report_new_paths {label ends} {
    puts "eco_function: new paths, $label"
    report_checks -to $ends -path_delay max -digits 1
    report_checks -to $ends -path_delay min -digits 1
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, new ones
# included, and is legalized into free sites there.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}

proc neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$net getITermCount] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} {
                lappend result $other_inst
            }
        }
        foreach bterm [$net getBTerms] {
            lappend result $bterm
        }
    }
    return $result
}

proc object_centre {object positions} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set name [$object getName]
    if {[dict exists $positions $name]} {
        return [dict get $positions $name]
    }
    return [inst_centre $object]
}

set positions [dict create]
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
        if {![string match *dbBTerm* $other] && [dict exists $new_names [$other getName]]} {
            continue
        }
        lassign [object_centre $other {}] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs]} {
        dict set positions [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    } else {
        dict set positions [$inst getName] $middle
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            lassign [object_centre $other $positions] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set positions [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                                     [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock, scan enable and scan chain
# ------------------------------------------------------------------------------

# Each new register takes the clock net and scan enable of the nearest
# register that synthesis put on its clock, and joins a chain of its clock
# domain in front of the successor of a nearby register.
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set chains [dict create]
set chain_of [dict create]
set header {}
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} {
        lappend header $line
        continue
    }
    if {[llength $line] != 4} {
        continue
    }
    lassign $line chain position clock name
    dict lappend chains $chain [list $name $clock]
    dict set chain_of $name [list $chain $position]
}
close $handle

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach item $new_registers {
    lassign $item inst peers name
    set here [dict get $positions [$inst getName]]

    # The clock comes from the nearest peer
    set best ""
    foreach peer_name $peers {
        if {![dict exists $chain_of $peer_name]} {
            continue
        }
        set peer [find_inst $peer_name]
        set d [distance $here [inst_centre $peer]]
        if {$best eq "" || $d < $best_distance} {
            set best $peer
            set best_name $peer_name
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco_function: no chained register shares the clock of $name"
    }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE]  connect [[$best findITerm SE] getNet]

    # The chain position is next to the nearest register of the same clock
    # domain on one of that domain's shortest chains, so that the chains stay
    # within one flip-flop of each other
    lassign [dict get $chain_of $best_name] peer_chain
    set domain [lindex [lindex [dict get $chains $peer_chain] 0] 1]
    set shortest ""
    dict for {chain members} $chains {
        if {[lindex $members 0 1] eq $domain && ($shortest eq "" || [llength $members] < $shortest)} {
            set shortest [llength $members]
        }
    }
    set neighbour ""
    dict for {chain members} $chains {
        if {[lindex $members 0 1] ne $domain || [llength $members] != $shortest} {
            continue
        }
        foreach member $members {
            set member_name [lindex $member 0]
            set d [distance $here [inst_centre [find_inst $member_name]]]
            if {$neighbour eq "" || $d < $neighbour_distance} {
                set neighbour $member_name
                set neighbour_distance $d
            }
        }
    }
    set best_name $neighbour
    set best [find_inst $neighbour]

    # In front of the peer's successor, or in front of the peer at a chain's end
    lassign [dict get $chain_of $best_name] chain position
    set members [dict get $chains $chain]
    set index [lsearch -exact -index 0 $members $best_name]
    set clock [lindex $members $index 1]
    if {$index + 1 < [llength $members]} {
        set next [find_inst [lindex $members [expr {$index + 1}] 0]]
        set slot [expr {$index + 1}]
    } else {
        set next $best
        set slot $index
    }
    set si [$next findITerm SI]
    set si_net [$si getNet]
    $si disconnect
    [$inst findITerm SI] connect $si_net
    $si connect [[$inst findITerm QN] getNet]
    dict set chains $chain [linsert $members $slot [list $name $clock]]
    set chain_of [dict create]
    dict for {number list} $chains {
        set k 0
        foreach member $list {
            dict set chain_of [lindex $member 0] [list $number $k]
            incr k
        }
    }
    puts "eco_function: $name in chain $chain next to $best_name"
}

set handle [open $::env(RESULTS_DIR)/8_eco1_scan_chains.txt w]
foreach line $header {
    puts $handle $line
}
dict for {chain members} $chains {
    set position 0
    foreach member $members {
        lassign $member name clock
        puts $handle [format "  %-5s %-8d %-10s %s" $chain $position $clock $name]
        incr position
    }
}
close $handle

global_connect

# ------------------------------------------------------------------------------
# Legalization and hold repair
# ------------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Repair touches only new cells and nets: every cell and net of the start
# database is held
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![string match eco1_* [$net getName]]} {
        set touched_net 0
        foreach iterm [$net getITerms] {
            if {[dict exists $new_names [[$iterm getInst] getName]]} {
                set touched_net 1
                break
            }
        }
        if {!$touched_net} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_new_paths "placed, before repair" $new_ends

# A flag register's output can run to a distant chain successor, so slew and
# load are repaired with a margin for the routed wire
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal
report_new_paths "placed, after repair" $new_ends
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set added 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        if {[dict get $start_cells $name] ne [$inst getLocation]} {
            incr moved
        } else {
            set changed 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [string match eco1_* [$net getName]]} {
                    set changed 1
                }
            }
            if {!$changed} {
                continue
            }
        }
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
if {$moved} {
    error "eco_function: $moved cells of the start database moved"
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_function: $added cells added, [dict size $touched] nets routed again"

global_route -end_incremental

proc route_and_check {report} {
    detailed_route -output_drc $report -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "eco_function: $count routing violations"
    if {$count} {
        error "eco_function: the router left $count violations"
    }
}

route_and_check $::env(REPORTS_DIR)/8_eco1_drc.rpt

# ------------------------------------------------------------------------------
# Hold on extracted parasitics
# ------------------------------------------------------------------------------

# Hold is judged again on the routed wires of the new nets, and any new miss
# gets a delay buffer, which is placed and routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/8_eco1.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/8_eco1.spef
}
report_new_paths "routed, before the hold round" $new_ends

set before_round [dict create]
foreach inst [$block getInsts] {
    dict set before_round [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set round_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before_round [$inst getName]]} {
        lappend round_cells $inst
    }
}
if {[llength $round_cells]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $round_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set round_nets [dict create]
    foreach inst $round_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set round_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $round_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    route_and_check $::env(REPORTS_DIR)/8_eco1_drc_hold.rpt
} else {
    global_route -end_incremental
}
puts "eco_function: [llength $round_cells] hold buffers on the routed wires"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set handle [open $::env(RESULTS_DIR)/8_eco1_new_cells.txt w]
puts $handle "# Cells added by eco_function.tcl, written by it"
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
        puts $handle [$inst getName]
        incr added
    }
}
close $handle
puts "eco_function: $added cells added in all"

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

foreach object $held {
    $object setDoNotTouch 0
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/8_eco1.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/8_eco1.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_new_paths "routed" $new_ends
report_check_types -max_slew -max_capacitance -violators -digits 1

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/8_eco1.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/8_eco1.sdc

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/8_eco1.def
write_verilog $::env(RESULTS_DIR)/8_eco1.v -remove_cells [find_physical_only_masters]
