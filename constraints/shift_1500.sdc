# ------------------------------------------------------------------------------
# shift_1500.sdc : scan shift at 100 MHz, 1.5 GHz grade
# ------------------------------------------------------------------------------

set grade_period 666
set core_period  10000
set apb_period   10000
source constraints/clocks.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: the scan enable is held high.
set_case_analysis 1 [get_ports scan_en_i]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every port has half of the shift period outside the block.
array set budget {
    dig  5000
    res  5000
    apb  5000
    scan 5000
}
source constraints/ports.tcl
