# ============================================================================
# pos_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/pos_slice.limits.toml"
design  = "designs/pos_slice.json"

[files]
synth = "build/pos_slice/synth/pos_slice.v"
def   = "build/pos_slice/flow/results/asap7/pos_slice/base/6_final.def"
gds   = "build/pos_slice/flow/results/asap7/pos_slice/base/6_final.gds"

# ----------------------------------------------------------------------------
# Release 1.2's layout, unchanged by the top's metal-only change
# ----------------------------------------------------------------------------

# The command refuses a start that equals the final layout, which the
# slice's DEF does byte for byte, so the start is release 1.2's netlist and
# the kinds that a netlist can hold. make base holds the DEF, GDS, netlist
# and database to release 1.2's sums, which covers placement, pins and
# outline.
[frozen]
start  = "build/base/pos_slice/pos_slice.v"
keep   = ["ports", "netlist", "clock_tree"]
reason = "the read-error change is built at the top alone, so the slice stays release 1.2's layout, cell for cell and connection for connection"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pos_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pos_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, in both modes: 800 ps outside, 450 ps at the slice pins
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "core_rst_n"
input_ns  = [0.0, 0.800]

[[timing.port]]
name      = "scan_in"
input_ns  = [0.0, 0.800]

[[timing.port]]
name      = "scan_out"
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.800]

[[timing.port]]
name      = "req_*"
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "wdata_*"
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "wresp_*"
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "disp_*"
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "mwdata_*"
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "cmpl_*"
input_ns  = [0.0, 0.800]

[[timing.port]]
name      = "stat_*"
output_ns = [0.0, 0.800]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched by location after global placement"

# ----------------------------------------------------------------------------
# Hand-off views: the committed copies against the ones just built
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/pos_slice/*.lef"
built     = "build/handoff/pos_slice/views/*.lef"

[[rebuilt]]
committed = "views/pos_slice/*.lib"
built     = "build/handoff/pos_slice/views/*.lib"

[[rebuilt]]
committed = "views/pos_slice/*.sdc"
built     = "build/handoff/pos_slice/views/*.sdc"

[[rebuilt]]
committed = "views/pos_slice/*.cells.txt"
built     = "build/handoff/pos_slice/views/*.cells.txt"

[[rebuilt]]
committed = "views/pos_slice/*.spares.txt"
built     = "build/handoff/pos_slice/views/*.spares.txt"
