# ============================================================================
# route_layers.tcl : front end layer reserve, 1.3 GHz grade
# ============================================================================

# M2 to M5 keep 5% instead of a quarter. The channel east of the row buffer
# stack holds no rows, and the force data and the row buffers' buses climb
# it on M3 and M5. With a quarter kept there, the grade's front end left 587
# tracks over after the global-route repairs, all with free tracks, and its
# clock tree detoured round them (79 ps of skew at SS against 36 ps at the
# tree). With 5% on M3 and M5 alone one track stayed, and with 5% on M2 to
# M5 none. The detailed router then finished with no violation.
set_global_routing_layer_adjustment M2-M5 0.05
