# ============================================================================
# config.mk : layout settings of the hawkshead_pos top
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = hawkshead_pos
export DESIGN_NICKNAME = hawkshead_pos
LEVEL_DIR              = $(FLOW_DIR)/hawkshead_pos

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The slices come in as the views of the routed partition.
export ASAP7_USE_VT    = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SLICE_ABSTRACT_DIR)/pos_slice.lef
SRAM_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_ABSTRACT_DIR)/pos_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_ABSTRACT_DIR)/pos_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_ABSTRACT_DIR)/pos_slice_typical.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows from the slice size and these bands. Margin plus
# strip, and each channel, are whole multiples of 0.432 um, and margin plus
# south band of 2.16 um, so every slice lands on the top's sites, rows and
# M5 tracks. The channel is the widest such value under the 12 um limit.
export CORE_MARGIN        = 1.08
export NORTH_BAND         = 59.40
export SOUTH_BAND         = 22.68
export SIDE_STRIP         = 11.88
export SLICE_CHANNEL      = 11.664
export PRE_FLOORPLAN_TCL  = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Macros: slices in a row, read-return banks in the north band
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = 1.0 1.0
export BANK_EDGE_GAP       = 5.4
export BANK_CHANNEL_LOGIC  = 6.0

# Keep-out on each SRAM pin edge for the hold buffers
export HOLD_BUFFER_CELL     = BUFx2_ASAP7_75t_R
export HOLD_BUFFERS_PER_PIN = 5
export HOLD_BUFFER_DENSITY  = 0.5

# Taps
export TAPCELL_TCL  = $(FLOW_DIR)/scripts/taps.tcl
export TAP_DISTANCE = 25

# Pass-through: register stages fixed in the strips, a repeater in each
# channel, pins at the height of their bits
export POST_TAPCELL_TCL    = $(LEVEL_DIR)/pass_through.tcl
export PASS_WEST_CELLS     = u_pass.west_q*
export PASS_EAST_CELLS     = u_pass.east_q*
export PASS_REPEATER_CELL  = BUFx4f_ASAP7_75t_R
export PASS_PIN_LAYER      = M4

# Power grid: rails and M5 straps as in the slice, M8 and M9 mesh above
export PDN_TCL       = $(LEVEL_DIR)/pdn.tcl
export STRAP_WIDTH   = 0.12
export STRAP_SPACING = 0.072
export STRAP_PITCH   = 4.32
export STRAP_OFFSET  = 1.08
export MESH_WIDTH       = 1.6
export MESH_SPACING     = 1.0
export MESH_PITCH       = 21.6
export MESH_OFFSET      = 5.4
export BUMP_STRAP_WIDTH = 2.0
export BUMP_STRAP_PITCH = 10.8
export STACK_ROWS       = 6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/scripts/repair_placed.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/scripts/write_placed.tcl

# Spare groups by the plan of specification section 15, placed once the
# logic has its places, with a tile at each unit where changes are
# likeliest. The repair stages add groups for the buffers that they place.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spares.tcl
export SPARE_PLAN            = $(FLOW_DIR)/spares.plan
export SPARE_HOTSPOTS        = lite:u_lite_regs.*,u_lite_slave.* memory:u_memory.* response0:u_response0.* response1:u_response1.*

# A spare flop is hung on a leaf of one of these clocks once the tree
# stands (flow/scripts/spare_flops.tcl). The groups in the pass-through
# strips take pt_clk there: with core_clk and lite_clk alone, they hung
# up to 197 um from their leaf (run r31). Given to the tree builder before
# the tree stood, spare flops on pt_clk had made the strips 35 to 40 ps
# later at SS (run r31); hung after it, they move no branch.
export SPARE_CLOCKS          = core_clk lite_clk pt_clk

export SCAN_BAND_HEIGHT              = 8.64
export IMAGE_RESOLUTION              = 0.25

# One chain per clock domain of the top's own flops. The slices' chains are
# joined to their scan ports in the RTL.
export SCAN_CHAINS = core_clk:scan_in[0]:scan_out[0] lite_clk:scan_in[1]:scan_out[1] pt_clk:scan_in[2]:scan_out[2]

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on M1 to M7, M8 and M9 for the supply mesh only
export FASTROUTE_TCL         = $(FLOW_DIR)/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export ROUTING_ADJUSTMENT    = 0.25
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/upper_layer_rc.tcl

include $(LEVEL_DIR)/cts.mk
include $(LEVEL_DIR)/route.mk
