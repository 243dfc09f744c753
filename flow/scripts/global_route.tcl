# ------------------------------------------------------------------------------
# global_route.tcl : routing capacity by layer before global routing
# ------------------------------------------------------------------------------

# The grid's via stacks are shapes in the database, which the global router
# takes off its capacity by itself. The adjustments therefore hold back only
# what the detailed router needs beside them: pin access on M2 and M3, via
# landings on M4, and little above, where no cell has a pin and the bank
# pins stand at the channel edges on M4.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
