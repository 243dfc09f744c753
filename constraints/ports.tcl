# ------------------------------------------------------------------------------
# ports.tcl : port drivers, loads and budgets by interface
# ------------------------------------------------------------------------------

# The mode file sets the budget array (ps) before sourcing this file. Budgets
# count from the mean clock arrival at the port registers once the tree exists.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The timing views for chip integration are written without the drivers,
# because a timing model would count the driver's delay into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_i apb_pclk_i}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ------------------------------------------------------------------------------
# Digitizer
# ------------------------------------------------------------------------------

set dig_inputs [get_ports {dig_data_i[*] dig_trig_i[*] dig_frac_i[*]}]
set_input_delay  {*}$core_outside -max $budget(dig) $dig_inputs
set_input_delay  {*}$core_outside -min 0            $dig_inputs
set_output_delay {*}$core_outside -max $budget(dig) [get_ports {dig_trig_en_o[*]}]
set_output_delay {*}$core_outside -min 0            [get_ports {dig_trig_en_o[*]}]

# ------------------------------------------------------------------------------
# Results stream
# ------------------------------------------------------------------------------

set res_outputs [get_ports {res_tdata_o[*] res_tvalid_o res_tlast_o res_tid_o}]
set_input_delay  {*}$core_outside -max $budget(res) [get_ports res_tready_i]
set_input_delay  {*}$core_outside -min 0            [get_ports res_tready_i]
set_output_delay {*}$core_outside -max $budget(res) $res_outputs
set_output_delay {*}$core_outside -min 0            $res_outputs

# ------------------------------------------------------------------------------
# APB
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel_i apb_penable_i apb_pwrite_i apb_paddr_i[*] apb_pwdata_i[*]}]
set apb_outputs [get_ports {apb_prdata_o[*] apb_pready_o apb_pslverr_o}]
set_input_delay  {*}$apb_outside -max $budget(apb) $apb_inputs
set_input_delay  {*}$apb_outside -min 0            $apb_inputs
set_output_delay {*}$apb_outside -max $budget(apb) $apb_outputs
set_output_delay {*}$apb_outside -min 0            $apb_outputs

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains 0 to 14 hold core_clk flip-flops and chain 15 the apb_clk ones.
set scan_core_inputs  [get_ports scan_en_i]
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_inputs  [get_ports "scan_in_i\[$chain\]"]
    lappend scan_core_outputs [get_ports "scan_out_o\[$chain\]"]
}
set_input_delay  {*}$core_outside -max $budget(scan) $scan_core_inputs
set_input_delay  {*}$core_outside -min 0             $scan_core_inputs
set_output_delay {*}$core_outside -max $budget(scan) $scan_core_outputs
set_output_delay {*}$core_outside -min 0             $scan_core_outputs
set_input_delay  {*}$apb_outside  -max $budget(scan) [get_ports {scan_in_i[15]}]
set_input_delay  {*}$apb_outside  -min 0             [get_ports {scan_in_i[15]}]
set_output_delay {*}$apb_outside  -max $budget(scan) [get_ports {scan_out_o[15]}]
set_output_delay {*}$apb_outside  -min 0             [get_ports {scan_out_o[15]}]

# ------------------------------------------------------------------------------
# Raw resets
# ------------------------------------------------------------------------------

# rst_ni is asynchronous and reaches only the first stages of three-flop
# synchronizers. The bound keeps the pin-to-stage wire within one core period,
# so every synchronizer sees an edge in the same cycle of the grade's clock.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_ni]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_ni]

# apb_presetn_i is asynchronous in the same way and is bounded alike.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports apb_presetn_i]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports apb_presetn_i]
