# ============================================================================
# route_layers.tcl : front end layer reserve, 1.3 GHz grade
# ============================================================================

# M3 and M5 keep 5% instead of a quarter. The channel east of the row
# buffer stack holds no rows, and the force data and the row buffers' buses
# climb it on M3 and M5. With a quarter kept there, 485 tracks stayed over
# in the final routes of release 1.3, all with free tracks, and the detailed
# router filled them with no violation. With 15% 65 stayed, with 10% one.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.05
