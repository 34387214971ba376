# ============================================================================
# pnr.mk : place-and-route tool for the layout flow
# ============================================================================

# The stock flow and the flow's own scripts run on it in place of OpenROAD,
# whose commands and variables it takes.
OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE

# Tool settings of a level, read by the level's first layout hook
hawkshead_pos_TOOL_TCL = $(CURDIR)/tools/pnr_top.tcl
