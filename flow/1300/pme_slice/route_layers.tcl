# ============================================================================
# route_layers.tcl : slice layer reserve, 1.3 GHz grade
# ============================================================================

# M2 and M4 keep 10% instead of a quarter. Wires between the banks cross
# only in the corridor under the SRAM row and in the rows above the force
# SRAMs, since the SRAMs block M1 to M4. With a quarter kept, 52 tracks
# stayed over there in release 1.3, all with free tracks, and the detailed
# router filled them with no violation. The hold buffers and resizing of
# the global-route repair still leave 7 to 9 tracks at the top corners of
# bank 2's force SRAM at any reserve from 5 to 20%.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
