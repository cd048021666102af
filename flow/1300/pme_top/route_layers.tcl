# ============================================================================
# route_layers.tcl : global-route layer reserve of the grade's top
# ============================================================================

source $::env(PROJECT_ROOT)/flow/pme_top/route_layers.tcl

# M4 keeps 5% in place of the release's 15%. The grade's top left one track
# over on M4 at the M5 strap column at x = 140.7 um in the central channel,
# where the grid's stacks take M4 tracks. With 10% two tracks stayed over at
# the strap column at x = 243.3 um, and with 5% none.
set_global_routing_layer_adjustment M4 0.05
