# ============================================================================
# hawkshead_pos.func.sdc : top-level constraints, functional mode
# ============================================================================
#
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# Sign-off names the corner's role in SIGNOFF_ROLE. A session of one other
# corner names it in CORNER_ROLE. Without either the slow corner is timed.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CORNER_ROLE)]} {
  set corner_role $::env(CORNER_ROLE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# lite_clk is core_clk divided by two outside the block, with rising edges
# aligned at the pins, so the two are timed together.
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name lite_clk -period 2500 [get_ports lite_clk]
create_clock -name pt_clk   -period 1000 [get_ports pt_clk]

set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -setup 75   [get_clocks lite_clk]
set_clock_uncertainty -setup 30   [get_clocks pt_clk]
set_clock_uncertainty -hold  8    [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan off
set_case_analysis 0 [get_ports scan_en]    ;# scan flops take functional data
set_case_analysis 0 [get_ports test_mode]  ;# reset bypass off

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only. Their arcs take the kit's own spread from
# TT to SS and FF, and never less than 10% either way.
switch -- $corner_role {
  slow    { set sram_early 0.90 ; set sram_late 1.40 }
  fast    { set sram_early 0.80 ; set sram_late 1.10 }
  default { set sram_early 0.90 ; set sram_late 1.10 }
}
set srams [get_lib_cells */fakeram7_64x256]
set_timing_derate -early $sram_early -cell_delay $srams
set_timing_derate -late  $sram_late  -cell_delay $srams

# ----------------------------------------------------------------------------
# Budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]
set pt_outside   [at_mean_arrival pt_clk]

# ----------------------------------------------------------------------------
# core_clk: ingress AXI4 ports
# ----------------------------------------------------------------------------

set ingress_inputs  [get_ports -filter "direction == input"  {s0_axi_* s1_axi_*}]
set ingress_outputs [get_ports -filter "direction == output" {s0_axi_* s1_axi_*}]

set_input_delay  {*}$core_outside -max 500 $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max 500 $ingress_outputs
set_output_delay {*}$core_outside -min 0   $ingress_outputs

# ----------------------------------------------------------------------------
# core_clk: memory-controller port
# ----------------------------------------------------------------------------

set memory_inputs  [get_ports -filter "direction == input"  m_axi_*]
set memory_outputs [get_ports -filter "direction == output" m_axi_*]

set_input_delay  {*}$core_outside -max 440 $memory_inputs
set_input_delay  {*}$core_outside -min 0   $memory_inputs
set_output_delay {*}$core_outside -max 440 $memory_outputs
set_output_delay {*}$core_outside -min 0   $memory_outputs

# ----------------------------------------------------------------------------
# lite_clk: AXI4-Lite port
# ----------------------------------------------------------------------------

set lite_inputs  [get_ports -filter "direction == input"  s_axil_*]
set lite_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay  {*}$lite_outside -max 1375 $lite_inputs
set_input_delay  {*}$lite_outside -min 0    $lite_inputs
set_output_delay {*}$lite_outside -max 1375 $lite_outputs
set_output_delay {*}$lite_outside -min 0    $lite_outputs

# ----------------------------------------------------------------------------
# pt_clk: pass-through bus
# ----------------------------------------------------------------------------

set_input_delay  {*}$pt_outside -max 450 [get_ports pt_din*]
set_input_delay  {*}$pt_outside -min 0   [get_ports pt_din*]
set_output_delay {*}$pt_outside -max 450 [get_ports pt_dout*]
set_output_delay {*}$pt_outside -min 0   [get_ports pt_dout*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 and 3 to 6 shift on core_clk, chain 1 on lite_clk and chain 2 on
# pt_clk. Their ports carry the budget of that domain's functional ports.
set core_scan [get_ports {scan_in[0] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 500  $core_scan
set_input_delay  {*}$core_outside -min 0    $core_scan
set_output_delay {*}$core_outside -max 500  $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$lite_outside -max 1375 [get_ports {scan_in[1]}]
set_input_delay  {*}$lite_outside -min 0    [get_ports {scan_in[1]}]
set_output_delay {*}$lite_outside -max 1375 [get_ports {scan_out[1]}]
set_output_delay {*}$lite_outside -min 0    [get_ports {scan_out[1]}]
set_input_delay  {*}$pt_outside   -max 450  [get_ports {scan_in[2]}]
set_input_delay  {*}$pt_outside   -min 0    [get_ports {scan_in[2]}]
set_output_delay {*}$pt_outside   -max 450  [get_ports {scan_out[2]}]
set_output_delay {*}$pt_outside   -min 0    [get_ports {scan_out[2]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through the synchronizer
# of its domain. Its assertion, also into the core-reset-state synchronizer on
# lite_clk and onto the forced-low valid and ready outputs, is bounded to one
# period of its domain. It has no hold check, because the pin is not timed
# against any clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# lite_rst_n, as above
set_max_delay 2500 -ignore_clock_latency -from [get_ports lite_rst_n]
set_false_path -hold -from [get_ports lite_rst_n]

# pt_rst_n, as above
set_max_delay 1000 -ignore_clock_latency -from [get_ports pt_rst_n]
set_false_path -hold -from [get_ports pt_rst_n]
