# hawkshead_pos: limits from the Hawkshead-PoS specification
kind = "block"
kit  = "asap7"
cells = 34000                  # ceiling: twice the 17,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail, from the bumps to the partition pins

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0

# functional clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name           = "lite_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "pt_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ingress AXI4 ports
[[timing.port]]
name      = "s0_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "s1_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# memory-controller AXI4 port
[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# AXI4-Lite port on lite_clk
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 1.375]
output_ns = [0.0, 1.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# pass-through bus on pt_clk
[[timing.port]]
name      = "pt_din*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "pt_dout*"
modes     = ["func"]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# clocks, resets and scan ports
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_requests_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_first_dispatch_cycles"
max    = 10

# outline at RTL freeze: four slices at 54% utilization, the 12 um channels
# and the north, south and side bands of the floorplan
[[goal]]
figure = "die_area_um2"
max    = 117000
