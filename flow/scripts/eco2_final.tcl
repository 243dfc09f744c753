# ------------------------------------------------------------------------------
# eco2_final.tcl : database, parasitics and netlist of the changed layout
# ------------------------------------------------------------------------------

# Run in the flow's environment with ECO_DEF, the release DEF with the
# change's connections and wiring spliced in.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
read_sdc $::env(RESULTS_DIR)/7_eco.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Router rules and antennas
# ------------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/8_eco2_drc.rpt
detailed_route {*}$::env(ECO2_CHECK_TOOL_ARGS) -output_drc $drc_report -verbose 1
set handle [open $drc_report]
set drc_count [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco2_final: $drc_count routing violations"

set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/8_eco2_antenna.rpt]
puts "eco2_final: $antenna_count antenna violations"
if {$drc_count || $antenna_count} {
  error "eco2_final: the changed layout breaks the routing rules"
}

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/8_eco2.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/8_eco2.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/8_eco2.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/8_eco2.sdc
write_def $::env(RESULTS_DIR)/8_eco2.def
write_verilog $::env(RESULTS_DIR)/8_eco2.v -remove_cells [find_physical_only_masters]
