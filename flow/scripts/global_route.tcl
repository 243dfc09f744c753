# ------------------------------------------------------------------------------
# global_route.tcl : routing capacity by layer before global routing
# ------------------------------------------------------------------------------

# Over the banks, which block M1 to M4, M6 is the only horizontal signal
# layer, and every bus from a pocket to a bank channel crosses a bank there.
# M5 to M7 carry no pin access, so they keep back less than the lower layers,
# whose share is held for pins and the grid's via stacks. The placer keeps
# the floorplan's even share, so that it still spreads for the lower layers.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
