# ------------------------------------------------------------------------------
# eco.tcl : slew, setup and hold repair on the routed database
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

# Constraints and parasitics

# Port budgets follow the built tree, as in post_cts.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

# ------------------------------------------------------------------------------
# Slew violations
# ------------------------------------------------------------------------------

# Every library gives the same default limit, so the worst pin's limit
# stands for all of them.
set slew_limit [sta::max_slew_check_limit]

proc slew_violators {limit} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
            lappend pins $pin
        }
    }
    return $pins
}

proc net_drivers {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# Next larger cell of the same function and threshold voltage
proc stronger_cell {inst} {
    set cell [get_lib_cells -of_objects $inst]
    set name [get_property $cell name]
    regexp {_ASAP7_75t_\w+$} $name flavor
    set area [get_property $cell area]
    set best ""
    foreach candidate [sta::find_equiv_cells $cell] {
        set candidate_area [get_property $candidate area]
        if {![string match *$flavor [get_property $candidate name]]
            || [get_property $candidate dont_use]
            || $candidate_area <= $area} {
            continue
        }
        if {$best eq "" || $candidate_area < [get_property $best area]} {
            set best $candidate
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set changed [dict create]
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
set buffer_master BUFx4_ASAP7_75t_SL
for {set round 1} {$round <= 4} {incr round} {
    set violators [slew_violators $slew_limit]
    puts [format "eco.tcl: round %d, %d pins over %.1f ps" $round [llength $violators] $slew_limit]
    if {![llength $violators]} {
        break
    }
    set drivers [dict create]
    foreach pin $violators {
        foreach driver [net_drivers $pin] {
            dict set drivers [get_full_name $driver] $driver
        }
    }
    dict for {name driver} $drivers {
        set inst [get_cells -of_objects $driver]
        set inst_name [[sta::sta_to_db_inst $inst] getName]
        set old [get_property $inst ref_name]
        set new [stronger_cell $inst]
        if {$new ne ""} {
            replace_cell $inst $new
            puts "eco.tcl: $inst_name $old -> [get_property $new name]"
            dict set changed $inst_name 1
            continue
        }

        # No larger cell is left, so the load is split off behind a buffer
        set net [get_nets -of_objects $driver]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set buffer_name eco_slew_buffer_$round
        insert_buffer -buffer_cell $buffer_master -load_pins $loads -buffer_name $buffer_name \
            -net_name eco_slew_net_$round
        puts "eco.tcl: buffer after $inst_name ($old)"
        dict set changed $inst_name 1
    }
}
if {[llength [slew_violators $slew_limit]]} {
    report_check_types -max_slew -violators -digits 1
    error "eco.tcl: slew violations remain after sizing"
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every input port drives its logic through a buffer of its own, so that the
# chip sees one known load. The flow's repairs can hang logic straight onto
# a port net beside its buffer, so such a port gets one new buffer for all
# its loads.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
# Scan ports are held by case analysis in both modes' constraints and are
# left as stitched.
set port_buffer_master BUFx2_ASAP7_75t_L
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match scan_* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set logic 0
    foreach load $loads {
        if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] is_buffer]} {
            set logic 1
        }
    }
    if {$logic} {
        set buffer_name eco_port_buffer_[regsub -all {[^A-Za-z0-9]} $name _]
        insert_buffer -buffer_cell $port_buffer_master -load_pins $loads -buffer_name $buffer_name \
            -net_name ${buffer_name}_net
        puts "eco.tcl: buffer after port $name for [llength $loads] loads"
    }
}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# The flow's last repair ran on estimated wires, and sign-off's extraction
# can take a path a few ps past it. Paths within the margin at the slow
# corner are repaired here on the extracted wires, by sizing and buffering
# only, so that no existing net loses a buffer.
set setup_margin 5
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts "eco.tcl: $name [dict get $masters $name] -> [[$inst getMaster] getName]"
        dict set changed $name 1
    }
}
report_worst_slack -max -digits 1

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# The same holds for hold at the fast corner: a few ends, mostly the scan
# inputs of the chains' first flip-flops behind their ports, fall under the
# flow's hold margin on the extracted wires and are padded here.
#
# The delivered constraints take as the ports' reference the register
# nearest the mean arrival at SS, which at FF arrives 13 ps before the one
# that the block's own constraints take there (run 15). The digitizer and
# results inputs are therefore padded against a minimum input delay 5 ps
# below the block's own, so that with the margin they hold 13 ps over it,
# and the project's constraints are read again after the repair.
set port_hold_offset 5
set core_inputs [get_ports {dig_data_i[*] dig_trig_i[*] dig_frac_i[*] res_tready_i}]
set_input_delay {*}[at_mean_arrival core_clk] -min -$port_hold_offset $core_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_ARGS)
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# Buffers inserted above are new instances, which count as changed too
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        dict set changed [$inst getName] 1
    }
}

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# Timing repair picks SLVT wherever it helps, and leaves many such cells on
# paths that have since gained slack. Each SLVT cell whose worst path keeps
# the recovery margin at the slow corner is taken to its LVT twin, from the
# cells with the most slack down. A swap that leaves the cell's worst path
# under the margin, or its output over the slew limit, is taken back. LVT is
# slower at both corners, so hold only gains. The twins share a footprint,
# so the routed wires stay as they are. Clock tree cells keep SLVT.
set recovery_margin 15.0
proc lvt_twin {master_name} {
    if {![regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}
proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    return $pins
}
proc cell_slack {inst} {
    set worst ""
    foreach pin [output_pins $inst] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}
proc cell_slew_over {inst limit} {
    foreach pin [output_pins $inst] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
            return 1
        }
    }
    return 0
}
set candidates {}
set slvt_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master_name]} {
        continue
    }
    incr slvt_count
    set name [$inst getName]
    if {[regexp {^(clkbuf|bank_clock)} $name] || [string match ICG* $master_name]
        || [lvt_twin $master_name] eq "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    set slack [cell_slack $inst]
    if {$slack eq "" || $slack < $recovery_margin} {
        continue
    }
    lappend candidates [list $slack $inst]
}
set swapped 0
set taken_back 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    $inst swapMaster [lvt_twin [$master getName]]
    set slack [cell_slack $inst]
    if {$slack eq "" || $slack < $recovery_margin || [cell_slew_over $inst $slew_limit]} {
        $inst swapMaster $master
        incr taken_back
    } else {
        incr swapped
    }
}
puts [format "eco.tcl: threshold recovery, %d of %d SLVT cells to LVT (%d candidates, %d taken back), margin %s" \
    $swapped $slvt_count [llength $candidates] $taken_back $recovery_margin]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Unchanged cells are locked so that only resized and new cells move
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [$inst getLocation]
    if {![dict exists $changed $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets on a resized or moved cell lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name]
        && [dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco.tcl: [dict size $changed] cells changed, [dict size $touched] nets rerouted"

global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set handle [open $drc_report]
set drc_count [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco.tcl: $drc_count routing violations"
if {$drc_count} {
    error "eco.tcl: the router left $drc_count violations"
}

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
set remaining [llength [slew_violators $slew_limit]]
puts "eco.tcl: $remaining pins over the slew limit after routing"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/7_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_eco.sdc

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]

if {$remaining} {
    error "eco.tcl: slew violations remain after routing"
}
