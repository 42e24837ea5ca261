# ==============================================================================
# global_route_setup.tcl
# Routing capacity by layer ahead of global routing
# ==============================================================================

# The main zoom's bank mux sits in the channels of line-buffer pairs 1 and 2,
# and the rd_out bits of all nine macros reach it across the macros, where M6
# is the only horizontal layer left. With the platform's reserve of 0.25 on
# every layer, 208 gcell edges at those channels' pin edges were over
# capacity, nearly all on M6. No pin or cell needs room on M5 to M7 over a
# macro, so these layers keep less, and M2 to M4 keep the reserve for the
# cells' pins.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.10
