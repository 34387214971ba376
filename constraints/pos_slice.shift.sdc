# ============================================================================
# pos_slice.shift.sdc : slice constraints, scan shift mode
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
# Clock
# ----------------------------------------------------------------------------

# shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan shift
set_case_analysis 1 [get_ports scan_en]    ;# scan flops take the chain, clock gates open
set_case_analysis 1 [get_ports test_mode]  ;# reset synchronizers bypassed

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
set srams [get_lib_cells {*/fakeram_32x46 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early $sram_early -cell_delay $srams
set_timing_derate -late  $sram_late  -cell_delay $srams

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The functional budgets stand in shift too. core_rst_n comes from the top's
# reset synchronizer and is timed as a core_clk input.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set slice_inputs [get_ports -filter "direction == input" {
  core_rst_n scan_in cfg_* req_* wdata_* wresp_* disp_* mwdata_* cmpl_*
}]
set slice_outputs [get_ports -filter "direction == output" {
  scan_out req_* wdata_* wresp_* disp_* mwdata_* stat_*
}]

set_input_delay  {*}$core_outside -max 800 $slice_inputs
set_input_delay  {*}$core_outside -min 0   $slice_inputs
set_output_delay {*}$core_outside -max 800 $slice_outputs
set_output_delay {*}$core_outside -min 0   $slice_outputs
