# ============================================================================
# layout.mk : router settings beyond OpenROAD's own variables
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
# The bound keeps every register, port registers included, well inside the
# 30 ps window around the mean arrival. The tree is built of SLVT buffers,
# since LVT ones gave the slice 370 ps of insertion against its 320 ps.
export CTS_ARGS = -max_skew 25 -max_slew 60 \
                  -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" \
                  -root_buf BUFx16f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
export POST_DETAIL_ROUTE_TCL  := $(call staged,$(dir $(lastword $(MAKEFILE_LIST)))route_repair.tcl)
