# ============================================================================
# route.mk : routing and finish settings of the pos_slice partition
# ============================================================================

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# Layers come from the routing section of config.mk.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Hold at FF came out at +4.6 ps in sign-off (run r17) against the +5 ps
# kept in the slice for flat timing. Delay cells go in after detailed
# routing in front of each endpoint under 7 ps by the flow's extraction,
# which leaves the 2 ps that register paths lose from the flow's figure to
# sign-off's. SRAM inputs lost at least 2.3 ps in the slice (run r18) and about 5 ps
# at the top (run r16), so they are kept to 10 ps.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/eco_hold.tcl
export ECO_HOLD_MARGIN       = 7
export ECO_HOLD_MACRO_MARGIN = 10
export ECO_HOLD_MACRO_CELLS  = fakeram*
export ECO_HOLD_CELL         = HB1xp67_ASAP7_75t_R
export ECO_RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The kit's SRAMs have no layout. Their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
