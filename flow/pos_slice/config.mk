# ============================================================================
# config.mk : layout settings of the pos_slice partition
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = pos_slice
export DESIGN_NICKNAME = pos_slice
LEVEL_DIR              = $(FLOW_DIR)/pos_slice

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = RVT LVT SLVT
SRAM_CELLS          = fakeram_32x46 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
SRAM_LIBS              = $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Typical views serve only the abstract, which sign-off reads at TT.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is derived from the netlist in the floorplan hook. The
# routed slice of run r14 held 9.4% more standard-cell area than its
# netlist (setup repair, hold cells, tree and port buffers), and the
# target holds for the routed slice.
export CORE_UTILIZATION   = 54
export LAYOUT_GROWTH      = 0.094
export CORE_ASPECT_RATIO  = 2
export CORE_MARGIN        = 1.08
export PRE_FLOORPLAN_TCL  = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Macros: the table under the north edge, tracker west at mid height,
# write-buffer banks east at mid height
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = 1.0 1.0
export TABLE_EDGE_GAP      = 5.4

# The lowest pin of the upper bank sits 48 nm above its edge. Abutted, its
# M4 access wire broke spacing to the lower bank's obstruction.
export BANK_GAP            = 0.54

# Keep-out on each SRAM pin edge for the hold buffers
export HOLD_BUFFER_CELL     = BUFx2_ASAP7_75t_R
export HOLD_BUFFERS_PER_PIN = 5
export HOLD_BUFFER_DENSITY  = 0.5

# Taps
export TAPCELL_TCL  = $(FLOW_DIR)/scripts/taps.tcl
export TAP_DISTANCE = 25

# Power grid: M1 and M2 rails, M5 straps as the supply pins. The top's IR
# analysis draws the slice's current where its straps meet the top's via
# stacks, so the straps are 0.408 um wide, which takes four columns of
# cuts and has under a third of the resistance of 0.12 um straps (run r15).
export PDN_TCL       = $(LEVEL_DIR)/pdn.tcl
export STRAP_WIDTH   = 0.408
export STRAP_SPACING = 0.072
export STRAP_PITCH   = 4.32
export STRAP_OFFSET  = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/scripts/write_placed.tcl

# Spare groups by the plan of specification section 15, placed once the
# logic has its places, with a tile at each unit where changes are
# likeliest. The repair stages add groups for the buffers that they place.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spares.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/scripts/spares.tcl
export SPARE_PLAN            = $(FLOW_DIR)/spares.plan
export SPARE_HOTSPOTS        = allocate:u_match_table.* tracker:u_tracker.*,u_retire.*,u_link_queue.*
export SCAN_BAND_HEIGHT              = 4.32
export SCAN_CHAINS                   = core_clk:scan_in:scan_out
export IMAGE_RESOLUTION              = 0.1

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export FASTROUTE_TCL         = $(FLOW_DIR)/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export ROUTING_ADJUSTMENT    = 0.25
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------

include $(LEVEL_DIR)/cts.mk
include $(LEVEL_DIR)/route.mk
