# ============================================================================
# route_layers.tcl : layer capacity and trunk layers for global routing
# ============================================================================

# ----------------------------------------------------------------------------
# Reserve on the upper layers
# ----------------------------------------------------------------------------
# The platform keeps a quarter of every layer's tracks back from the global
# router, as room for the detailed router's pin access. At this level M6
# and M7 reach no pin, since the cells' pins lie on M1 and the partitions'
# on M4 and M5, and the grid's stacks on them are counted as blockages
# already. With the quarter kept there, the buses along the central channel
# overflowed the adjusted capacity by 273 tracks, two thirds of them on M6
# and M7 and the rest on M2 and M4 beneath, while M6 and M7 carried 10% and
# 6% of their tracks over the whole die. With 15% kept, 355 tracks
# overflowed, with 12% 101, and with 5 to 10% one track on M4 stayed over
# beside the centre. M6 and M7 keep no reserve.
set_global_routing_layer_adjustment M6-M7 0.0

# M2 keeps 5%. At every M5 strap of the channels the grid's stacks take M2
# to M4 tracks. With a quarter kept on M2, one to three tracks stayed over
# at strap columns of the central channel in most routes of six placements,
# 1.0's included, coming and going with any small change of the settings.
# With 5% kept none stayed in any of them, and the one placement routed in
# detail that way ended with no violation.
set_global_routing_layer_adjustment M2 0.05

# M3 to M5 keep 15%. The same stacks take M3 and M4 tracks at every strap
# column, M5 holds the straps themselves, and the partitions' pins on M5
# along their edges are the only pins above M1. With the quarter kept, the
# top of release 1.3 left one track over on M4 at a strap column of the
# central channel, beside the force FIFO's entries. With 15% kept on M3 to
# M5, the final routes of the 1.2 and 1.3 tops had no overflow; with 15% on
# M3 and M4 alone, or with M2 also at 0, one of the two kept a track.
set_global_routing_layer_adjustment M3-M5 0.15

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# The layers asked for at the tree step are not kept in the database, so
# the trunk nets are held to M6 and M7 again here. Ways into the pins leave
# them.
set_net_routing -layers M6-M7 [get_nets clock_trunk_net_*]
