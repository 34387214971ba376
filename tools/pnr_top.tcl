# ============================================================================
# pnr_top.tcl : place-and-route settings of the top
# ============================================================================

# laypnr buffers every net into or over a hardened block against crosstalk
# from its neighbours. At the top that cure put about 29,000 buffers on
# 24,000 nets at global routing. No limit of the project asks for it, and
# sign-off times without crosstalk. The buses cross the slices on M6 and
# M7, at right angles to the slices' M5 or two layers above it, so the cure
# is turned off here.
set_signoff_parts -noise_cures 0
