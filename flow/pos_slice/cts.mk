# ============================================================================
# cts.mk : clock tree settings of the pos_slice partition
# ============================================================================

export PRE_CTS_TCL      = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/scripts/cts_repair.tcl
export CLOCK_WIRE_LAYER = M5

# The port budgets follow the tree, so timing is repaired in the hook once
# the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Margin in ps over both corners. Register paths lost under 2 ps from this
# estimate to the routed sign-off figure, and flat timing of the top read
# the slice's own paths 0.5 ps worse than alone (run r11), so 5 ps covers
# both. A margin of 15 ps padded about 3,500 scan hops between strobe
# registers that met hold by 5 to 15 ps (run r14).
export HOLD_SLACK_MARGIN = 5

# Delay cells, barred elsewhere, are freed for hold repair alone. The SRAM
# inputs need about 50 ps of hold at every corner.
export HOLD_DELAY_CELLS = HB*_ASAP7_75t_R HB*_ASAP7_75t_L
