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
CTS_ARGS_DEFAULT   = -max_skew 25 -max_slew 60 \
                     -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL" \
                     -root_buf BUFx16f_ASAP7_75t_SL

# The slice's upper clock nets run 40 to 130 um, and BUFx4 and BUFx8 on
# them cost 30 to 45 ps a level, so its tree takes the three largest
# buffers alone. Its trunk nets get the slice's own wide rule after the
# tree, in place of the builder's.
CTS_ARGS_pme_slice = -max_skew 25 -max_slew 60 -apply_ndr none \
                     -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" \
                     -root_buf BUFx24_ASAP7_75t_SL

# The front end takes the slice's buffers, so that its registers follow the
# slices' across corners. Its tree of smaller buffers lost 35% of its delay
# from SS to FF, the slice's 30%.
CTS_ARGS_pme_front = $(CTS_ARGS_pme_slice)

export CTS_ARGS = $(or $(CTS_ARGS_$(DESIGN_NAME)),$(CTS_ARGS_DEFAULT))

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
export POST_DETAIL_ROUTE_TCL  := $(call staged,$(dir $(lastword $(MAKEFILE_LIST)))route_repair.tcl)
