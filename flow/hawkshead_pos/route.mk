# ============================================================================
# route.mk : routing and finish settings of the hawkshead_pos top
# ============================================================================

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# Layers come from the routing section of config.mk. The buses over the
# slices get their own once the cells are placed, ahead of global routing.
export PRE_GLOBAL_ROUTE_TCL         = $(LEVEL_DIR)/bus_layers.tcl
export BUS_CROSS_LAYERS             = M6-M7
export BUS_PASS_LAYERS              = M6
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# The repair at global routing fixes setup and slew but leaves hold misses
# of up to 25 ps to the ECO below. At a margin just under zero it still put
# 1,388 delay cells in front of 165 input-port endpoints that missed by up
# to 18 ps (run r22), where the ECO mends such a miss with one or two.
do-5_1_grt: export HOLD_SLACK_MARGIN = -25

# The read-return write data runs from one inverter in the south band to
# the four banks in the north, over a slice on M7. Two such nets routed
# 12 ps and 6 ps over the 320 ps slew limit at SS (run r28), so repair at
# global routing keeps a tenth of the limit in hand.
do-5_1_grt: export SLEW_MARGIN = 10

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# As in the slice: after detailed routing each endpoint under 7 ps, at a
# register or a read-return SRAM alike, gets one delay cell, with the
# routed database timed on sign-off's extraction a corner at a time. On the
# flow's own extraction the same margin left the input ports at +3.1 ps in
# sign-off (run r21).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/eco_hold.tcl
export ECO_HOLD_MARGIN       = 7
export ECO_HOLD_MACRO_MARGIN = 7
export ECO_HOLD_MACRO_CELLS  = fakeram*
export ECO_HOLD_CELL         = HB1xp67_ASAP7_75t_R
export ECO_HOLD_ROUNDS       = 4

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The slices' own GDS is merged in. The kit's SRAMs have no layout, so
# their cells stay empty.
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
