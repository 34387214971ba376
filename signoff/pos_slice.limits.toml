# pos_slice: limits from the Hawkshead-PoS specification
kind = "block"
kit  = "asap7"
cells = 52000                  # ceiling: twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_32x46   = 1.0

# functional clock
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

# scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# outline at RTL freeze: the routed slice at the 54% utilization of the
# specification, with its rows and tracks rounded up
[[goal]]
figure = "die_area_um2"
max    = 17200
