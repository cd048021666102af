# ============================================================================
# route_layers.tcl : slice layer reserve, 1.3 GHz grade
# ============================================================================

# M2 to M5 keep 5% instead of a quarter. Wires between the banks cross only
# in the corridor under the SRAM row and in the rows above the force SRAMs,
# since the SRAMs block M1 to M4. With a quarter kept, the grade's slice left
# 69 tracks over there after the global-route repairs, all with free tracks.
# With 10% on M2 and M4 alone, 6 stayed at the top corners of bank 2's force
# SRAM, and with 5% on M2 to M4 or M2 to M5 none. The detailed router then
# finished with no violation.
set_global_routing_layer_adjustment M2-M5 0.05
