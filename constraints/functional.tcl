# ------------------------------------------------------------------------------
# functional.tcl : scan enable and chain ports in the functional mode
# ------------------------------------------------------------------------------

if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
    # The layout flow leaves the scan enable free so that shift paths get hold
    # repair. Their setup at the shift clock is judged in the shift mode.
    set_false_path -setup -from [get_ports {scan_en_i scan_in_i[*]}]
    # Scan outputs are timed at the shift clock in the shift mode.
    set_false_path -setup -to [get_ports {scan_out_o[*]}]
} else {
    # Functional mode: the scan enable is held low.
    set_case_analysis 0 [get_ports scan_en_i]
    # With the enable low no scan flip-flop selects its scan input, so the
    # chain inputs reach nothing in this mode; their setup is timed at the
    # shift clock in the shift mode, and their hold stays checked here.
    set_false_path -setup -from [get_ports {scan_in_i[*]}]
}
