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

# The repair pads every endpoint that meets hold by less than its margin,
# and at a positive margin it went on padding long after the worst slack
# had passed it: at the top's global routing, 2,600 of 3,600 delay cells
# went in with every endpoint already above +3.3 ps (run r20). A margin
# just under zero stops at the misses. The ECO stage on the routed
# database then gives each endpoint under its own margin one delay cell.
export HOLD_SLACK_MARGIN = -0.5

# Setup slack at SS in ps that a hold buffer of the tree stage must leave,
# the specification's floor
export HOLD_SETUP_MARGIN = 62.5

# Delay cells are freed for hold repair alone.
export HOLD_DELAY_CELLS = HB*_ASAP7_75t_R HB*_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Related clocks
# ----------------------------------------------------------------------------

# lite_clk is timed as synchronous to core_clk. Its tree of 75 registers
# gets a trunk of near and far stages at its root until its mean register
# arrival meets that of core_clk at SS and at FF. Far stages stand 60 um
# from the next one, so that about a third of their delay is wire delay.
export CTS_BALANCE_CLOCKS    = lite_clk:core_clk
export CTS_BALANCE_CELL      = BUFx12f_ASAP7_75t_L
export CTS_BALANCE_FAR       = 60
export CTS_BALANCE_TOLERANCE = 3

# ----------------------------------------------------------------------------
# Pass-through clock
# ----------------------------------------------------------------------------

# pt_clk is built again above its leaves from the pin on the west edge: the
# west strip, which captures pt_din, is clocked about 60 ps at SS ahead of
# the east strip, which drives pt_dout, so each strip sits about 30 ps from
# the mean and within the 50 ps of port skew that sign-off allows.
export CTS_STRIP_CLOCK  = pt_clk
export CTS_STRIP_CELL   = BUFx16f_ASAP7_75t_L
export CTS_STRIP_FANOUT = 8
export CTS_STRIP_LEAF   = 32
export CTS_STRIP_REPEAT = 150
export CTS_STRIP_GAP    = 70

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# Spare flops that one clock net may take once the tree stands
# (flow/scripts/spare_flops.tcl). A flop adds its 0.6-fF clock pin and a
# few um of wire, about 2 fF, so four of them make the net's branch about
# 2 ps later at SS.
export SPARE_NET_FLOPS = 4

# Distance in um within which a spare flop takes an ungated leaf of the
# tree. All but one spare flop of the slice lie within 26 um of one with
# room (run r31).
export SPARE_LEAF_REACH = 30

# A spare flop with no ungated leaf within that reach takes a spare leaf: a
# buffer fed from the nearest net that drives clock gates, of the size of
# the tree builder's smallest leaves, for up to eight flops.
export SPARE_LEAF_CELL  = BUFx4f_ASAP7_75t_L
export SPARE_LEAF_FLOPS = 8

# Spare leaves that one net driving clock gates may feed. Each adds a
# buffer's input and its wire to a net of the tree above the gates; ten on
# one net made the gates and SRAMs that it clocks up to 64 ps later at FF
# (run r31).
export SPARE_FEED_LEAVES = 2

# Longest hop in um from a net that drives clock gates to a spare leaf.
# Beyond it the leaf is fed through BUFx4f repeaters at most that far
# apart, the first beside the feed, so that the feed carries one buffer
# input and a short wire, and no wire of the spare leaf's branch is long.
# Fed across up to 172 um, the top's spare leaves loaded their feeds with
# up to 44 fF of wire; with the leaf's buffer at the feed, its own wire of
# up to 294 um gave 219 ps of clock slew at TT (run r31).
export SPARE_FEED_REACH = 40
