# ------------------------------------------------------------------------------
# eco2_route.tcl : routes of a metal-only change among held wiring
# ------------------------------------------------------------------------------

# Every wire of the release stands in the scratch design as special wiring,
# so the router treats it as fixed and routes only the change's nets. A
# tapped net whose wiring lies on the change's layers comes as a regular net
# with that wiring, to which the router adds the branch. The changed layout
# is checked for antennas, not this scratch design.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set block [ord::get_db_block]
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    incr to_route
  }
}
puts "eco2_route: $to_route nets to route in $::env(ECO_LAYERS)"

# Layers of the change
set layers [split $::env(ECO_LAYERS) -]
set_routing_layers -signal $::env(ECO_LAYERS)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routing
set_thread_count $::env(NUM_CORES)
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -or_seed 1 {*}$::env(ECO2_ROUTE_TOOL_ARGS) \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
