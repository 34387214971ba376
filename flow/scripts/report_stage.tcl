# ============================================================================
# report_stage.tcl : timing and clock figures of one stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
if { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Slack at both corners
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 1
  report_checks -path_delay min -corner $corner -format slack_only -digits 1
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
}

report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_design_area
