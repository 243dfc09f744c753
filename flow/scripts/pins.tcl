# ------------------------------------------------------------------------------
# pins.tcl : port placement by edge and channel
# ------------------------------------------------------------------------------

# The stock floorplan step repairs setup right after this script, under
# wire-load models and without barring any cell. At 666 ps it put 5,731 RVT
# INVxp33 cells into the netlist (run 33), and with the cells barred it
# swapped 9,857 of synthesis's SLVT cells to LVT, which cost 12% of placed
# wire (run 34). The barred cells are therefore set here, and that step
# makes no threshold swaps; the flow's own repairs after placement do.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SKIP_VT_SWAP)      1
set ::env(SKIP_CRIT_VT_SWAP) 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Spreads the named ports evenly from one coordinate to another along an
# edge, first name first; place_pin moves each onto the nearest free track.
proc place_pin_row {names edge layer from to} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set count [llength $names]
    set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins.tcl: no port $name"
        }
        set along [expr {$from + $index * $step}]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $die_x1 $along] }
            north { set location [list $along $die_y1] }
            south { set location [list $along 0.0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# Digitizer, west edge
# ------------------------------------------------------------------------------

# Channel by channel from the south: both samples (bit 24c + 12s + b), the
# fraction, the trigger and the trigger enable of channel c.
set digitizer {}
for {set channel 0} {$channel < 4} {incr channel} {
    for {set bit 0} {$bit < 24} {incr bit} {
        lappend digitizer "dig_data_i\[[expr {24 * $channel + $bit}]\]"
    }
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend digitizer "dig_frac_i\[[expr {12 * $channel + $bit}]\]"
    }
    lappend digitizer "dig_trig_i\[$channel\]" "dig_trig_en_o\[$channel\]"
}
place_pin_row $digitizer west M4 [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# ------------------------------------------------------------------------------
# Results stream, east edge
# ------------------------------------------------------------------------------

# Below the last pair of state banks, which stands on the north edge
set state_bank_height 84.0
set results {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend results "res_tdata_o\[$bit\]"
}
lappend results res_tlast_o res_tid_o res_tvalid_o res_tready_i
place_pin_row $results east M4 [expr {$core_y0 + 4.0}] [expr {$core_y1 - $state_bank_height - 4.0}]

# ------------------------------------------------------------------------------
# APB, north edge over the datapath rows
# ------------------------------------------------------------------------------

set apb {apb_pclk_i apb_presetn_i apb_psel_i apb_penable_i apb_pwrite_i}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend apb "apb_paddr_i\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend apb "apb_pwdata_i\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend apb "apb_prdata_o\[$bit\]"
}
lappend apb apb_pready_o apb_pslverr_o
place_pin_row $apb north M5 [expr {$core_x0 + 8.0}] [expr {$core_x0 + 82.0}]

# ------------------------------------------------------------------------------
# Core clock and reset, middle of the north edge
# ------------------------------------------------------------------------------

set middle [expr {($core_x0 + $core_x1) / 2.0}]
place_pin_row {rst_ni clk_i} north M5 [expr {$middle - 2.0}] $middle

# ------------------------------------------------------------------------------
# Scan, north edge east of the clock
# ------------------------------------------------------------------------------

set scan {scan_en_i}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan "scan_in_i\[$chain\]" "scan_out_o\[$chain\]"
}
place_pin_row $scan north M5 [expr {$middle + 10.0}] [expr {$core_x1 - 10.0}]
