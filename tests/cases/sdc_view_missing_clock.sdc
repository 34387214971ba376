# ============================================================================
# sdc_view_missing_clock.sdc : budget against a clock never created
# ============================================================================

set corner_role slow

create_clock -name core_clk -period 1250 [get_ports core_clk]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 800 [get_ports scan_in]
set_output_delay {*}$scan_outside -max 800 [get_ports scan_out]
