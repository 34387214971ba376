# ============================================================================
# repair_placed.tcl : setup repair before detailed placement
# ============================================================================

# The stock flow repairs setup only after the clock tree. Long nets that
# cross the top, such as the pass-through bus, are rebuffered here so that
# placed timing shows what the floorplan allows.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Spare groups for repair buffers placed beyond reach
source $::env(FLOW_DIR)/scripts/spares.tcl
