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

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The last hold misses, into the read-return SRAMs, show only on extracted
# wires (run r16), about 5 ps worse than the flow's own extraction read
# them. Delay cells go in after detailed routing in front of each endpoint
# under 10 ps at an SRAM and 7 ps at a register by that extraction, which
# leaves the +5 ps that sign-off keeps at FF.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/eco_hold.tcl
export ECO_HOLD_MARGIN       = 7
export ECO_HOLD_MACRO_MARGIN = 10
export ECO_HOLD_MACRO_CELLS  = fakeram*
export ECO_HOLD_CELL         = HB1xp67_ASAP7_75t_R
export ECO_RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The slices' own GDS is merged in. The kit's SRAMs have no layout, so
# their cells stay empty.
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
