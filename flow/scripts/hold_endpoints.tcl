# ============================================================================
# hold_endpoints.tcl : endpoints short of hold at one corner
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(HOLD_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)

# The constraints measure the port budgets from the mean register arrival
# of this corner alone, as sign-off does, once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

# Endpoint, its cell and slack in ps, for every endpoint under the limit
set file [open $::env(HOLD_OUT) w]
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_LIMIT) \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if { [catch { get_property [get_cells -of_objects $pin] ref_name } master] } {
    set master port
  }
  puts $file [format "%s %s %.2f" [get_full_name $pin] $master [get_property $path_end slack]]
}
close $file
report_worst_slack -min -digits 1
