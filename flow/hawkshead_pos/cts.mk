# ============================================================================
# cts.mk : clock tree settings of the hawkshead_pos top
# ============================================================================

export PRE_CTS_TCL      = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/scripts/cts_repair.tcl
export CLOCK_WIRE_LAYER = M5

# The slices stay on the tree as sinks. Their views carry the slice's own
# insertion delay, and the tree feeds each slice clock pin that much ahead
# of the top's registers. The read-return SRAMs go onto the register tree.
export CTS_SRAM_MASTERS = fakeram*

# The port budgets follow the tree, so timing is repaired in the hook once
# the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Margin in ps over both corners. The slices keep their own margin, so the
# top needs only a small one.
export HOLD_SLACK_MARGIN = 5

# Delay cells are freed for hold repair alone.
export HOLD_DELAY_CELLS = HB*_ASAP7_75t_R HB*_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Related clocks
# ----------------------------------------------------------------------------

# lite_clk is timed as synchronous to core_clk. Its tree of 75 registers is
# delayed at the root to the mean latency of the core_clk registers.
export CTS_BALANCE_CLOCKS    = lite_clk:core_clk
export CTS_BALANCE_CELL      = BUFx4_ASAP7_75t_R
export CTS_BALANCE_TOLERANCE = 5
