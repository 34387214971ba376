# ============================================================================
# route.mk : routing and finish settings of the pos_slice partition
# ============================================================================

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# Layers come from the routing section of config.mk.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The kit's SRAMs have no layout. Their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
