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
# Finish
# ----------------------------------------------------------------------------

# The slices' own GDS is merged in. The kit's SRAMs have no layout, so
# their cells stay empty.
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
