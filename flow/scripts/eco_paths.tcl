# ============================================================================
# eco_paths.tcl : setup arrival and slack at a list of endpoints
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# Endpoint, latest arrival and slack in ps; a pin with no path stops the run
set input [open $::env(PATHS_ENDPOINTS) r]
set output [open $::env(PATHS_OUT) w]
foreach name [split [string trim [read $input]] "\n"] {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 981 "ECO paths: no single pin named $name"
  }
  # A reset pin's max delay and the clock's check are groups of their own,
  # so the worst path of each group comes back, and the worst one counts.
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max 1e9]
  if { [llength $paths] == 0 } {
    utl::error FLW 982 "ECO paths: no setup path ends at $name"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if { [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  set arrival [get_property [lindex [get_property $worst points] end] arrival]
  puts $output [format "%s %.1f %.1f" $name $arrival [get_property $worst slack]]
}
close $input
close $output
