# ============================================================================
# hawkshead_pos.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/hawkshead_pos.limits.toml", "signoff/hawkshead_pos.bumps.toml"]
design  = "designs/hawkshead_pos.json"

# lite_clk is core_clk divided by two, with rising edges aligned at the pins
related_clocks = [["core_clk", "lite_clk"]]

# The final layout is the metal-only change on release 1.2's routed top,
# and synth is the changed RTL synthesized again.
[files]
synth = "build/hawkshead_pos/eco/synth/hawkshead_pos.v"
def   = "build/hawkshead_pos/flow/results/asap7/hawkshead_pos/eco/6_final.def"
gds   = "build/hawkshead_pos/flow/results/asap7/hawkshead_pos/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change on release 1.2's base layers
# ----------------------------------------------------------------------------

[frozen]
start  = "build/base/hawkshead_pos/hawkshead_pos.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "the read-error register is built from the top's spare cells and new wiring on release 1.2's routed top, whose base layers, pins, outline and clock tree stay as made; the supply mesh on M8 and M9 is not touched"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hawkshead_pos.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hawkshead_pos.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift: the functional ones stand
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "s0_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "s1_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name      = "pt_din*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "pt_dout*"
modes     = ["shift"]
output_ns = [0.0, 0.450]

# ----------------------------------------------------------------------------
# Scan port budgets, in both modes: at least 450 ps outside on every chain
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.450]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.450]

# ----------------------------------------------------------------------------
# Slice partition, hardened and placed four times
# ----------------------------------------------------------------------------

[[macro]]
name   = "pos_slice"
lef    = "build/pos_slice/abstract/pos_slice.lef"
gds    = "build/pos_slice/flow/results/asap7/pos_slice/base/6_final.gds"
lib    = { slow = "build/pos_slice/abstract/pos_slice_slow.lib", typical = "build/pos_slice/abstract/pos_slice_typical.lib", fast = "build/pos_slice/abstract/pos_slice_fast.lib" }
model  = ["rtl/slice/pos_slice.sv"]
report = "build/signoff/pos_slice/report.json"

# ----------------------------------------------------------------------------
# SRAMs: kit views, own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_reset.u_core_open_sync.stage1_q*"]
modes  = ["func"]
reason = "the core reset state asserts with core_rst_n, asynchronously to lite_clk, and reaches the Lite port through two lite_clk stages"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lite_rst_n", "pt_rst_n"]
to     = ["u_reset.u_core_reset.stage*", "u_reset.u_core_port_reset.stage*",
          "u_reset.u_lite_reset.stage*", "u_reset.u_pt_reset.stage*"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lite_rst_n"]
modes  = ["func"]
reason = "assertion passes the synchronizers' asynchronous clear to the registers' synchronous reset logic, the forced-low port handshakes, the reset sequencer and the slices' reset pins; lite_rst_n's synchronized reset also clears the Lite command flops, which are timed with core_clk; each reset is held for at least 16 core_clk or 8 lite_clk cycles (interface, section 7), so a register that samples the assertion edge takes its reset value at the next edge, and release reaches these registers only from the last synchronizer stage"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lite_rst_n", "pt_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset straight while the chains shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]",
          "m_axi_arlen", "m_axi_awlen", "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst"]
reason = "the memory port always moves one whole line as an INCR burst of two 32-byte beats from the line's first byte (interface, section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid[0]", "m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]", "m_axi_bid[4]", "m_axi_bid[5]", "m_axi_bid[6]"]
reason = "a write's memory ID carries only the slice and the tracker index in bits 15 to 7; bits 6 to 0 are zero for a write (interface, section 4.3)"

[[allow]]
what   = "unread_input"
names  = ["s0_axi_araddr[0]", "s0_axi_araddr[1]", "s0_axi_araddr[2]", "s0_axi_araddr[3]", "s0_axi_araddr[4]", "s0_axi_awaddr[0]", "s0_axi_awaddr[1]", "s0_axi_awaddr[2]", "s0_axi_awaddr[3]", "s0_axi_awaddr[4]",
          "s1_axi_araddr[0]", "s1_axi_araddr[1]", "s1_axi_araddr[2]", "s1_axi_araddr[3]", "s1_axi_araddr[4]", "s1_axi_awaddr[0]", "s1_axi_awaddr[1]", "s1_axi_awaddr[2]", "s1_axi_awaddr[3]", "s1_axi_awaddr[4]"]
reason = "a burst moves whole 32-byte beats, so address bits 4 to 0 select nothing (interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the Lite registers are 32-bit words at word-aligned offsets"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable Lite register bit lies in bits 2 to 0 (CONTROL and ERROR), and BARRIER takes any write, so the upper data bits and strobes are never stored"

# ----------------------------------------------------------------------------
# Hand-off views: the committed copies against the ones just built
# ----------------------------------------------------------------------------

# The top's own Liberty views, 9 MB each, are built by make handoff but not
# committed.

[[rebuilt]]
committed = "views/hawkshead_pos/*.lef"
built     = "build/handoff/hawkshead_pos/views/*.lef"

[[rebuilt]]
committed = "views/hawkshead_pos/*.sdc"
built     = "build/handoff/hawkshead_pos/views/*.sdc"

[[rebuilt]]
committed = "views/hawkshead_pos/*.cells.txt"
built     = "build/handoff/hawkshead_pos/views/*.cells.txt"

[[rebuilt]]
committed = "views/hawkshead_pos/*.spares.txt"
built     = "build/handoff/hawkshead_pos/views/*.spares.txt"
