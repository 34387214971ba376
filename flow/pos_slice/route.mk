# ============================================================================
# route.mk : routing and finish settings of the pos_slice partition
# ============================================================================

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# Layers come from the routing section of config.mk.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Hold repair at global routing mends only misses beyond 25 ps, as at the
# top, and the routed ECO puts a delay cell in front of each register left
# under its margin. Repaired to zero here, a hold buffer went in on the
# write buffer's data-ready input, shared by its 256 data registers, and
# sign-off read +47.8 ps of setup at SS (run r28).
do-5_1_grt: export HOLD_SLACK_MARGIN = -25

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The repairs before routing stop at the misses, so many endpoints leave
# routing a few ps above zero. After detailed routing each endpoint under
# 7 ps gets one delay cell in front of it, with the routed database timed
# on sign-off's extraction and each corner in a session of its own. That
# keeps the +5 ps that the slice holds at FF for flat timing, where the
# slice's own paths read up to 0.5 ps worse (run r11). SRAM inputs had a
# margin of 10 ps while the ECO timed both corners in one session, which
# read them 2.3 to 5 ps better than sign-off (runs r16 and r18). Timed a
# corner at a time, the ECO's worst hold came within 0.1 ps of sign-off's
# (run r27), and the 3 ps more put 21 cells beside the SRAM pins, where the
# router left a short.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/eco_hold.tcl
export ECO_HOLD_MARGIN       = 7
export ECO_HOLD_MACRO_MARGIN = 7
export ECO_HOLD_MACRO_CELLS  = fakeram*
export ECO_HOLD_CELL         = HB1xp67_ASAP7_75t_R
export ECO_HOLD_ROUNDS       = 3

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The kit's SRAMs have no layout. Their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
