# ============================================================================
# hawkshead_pos.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/hawkshead_pos.limits.toml", "signoff/hawkshead_pos.bumps.toml"]
design  = "designs/hawkshead_pos.json"

# lite_clk is core_clk divided by two, with rising edges aligned at the pins
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/hawkshead_pos/synth/hawkshead_pos.v"
def   = "build/hawkshead_pos/flow/results/asap7/hawkshead_pos/base/6_final.def"
gds   = "build/hawkshead_pos/flow/results/asap7/hawkshead_pos/base/6_final.gds"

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
scheme = "reset"
from   = ["core_rst_n", "lite_rst_n", "pt_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lite_rst_n", "pt_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset straight while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_core_reset.stage2_q*", "u_reset.core_open*"]
to     = ["u_reset.u_core_open_sync.stage1_q*"]
modes  = ["func"]
reason = "the core reset state asserts with core_rst_n, asynchronously to lite_clk, and reaches the Lite port through two lite_clk stages"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
