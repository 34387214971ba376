# ============================================================================
# report_placed.tcl : placed timing at the slow corner
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Utilization: standard cells, taps and macros over the core
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used  0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr cells
}

# ----------------------------------------------------------------------------
# Slack per clock, in ps as the SDC
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/placed_slow.rpt w]
puts $report [format "%-28s %s"   design          $::env(DESIGN_NAME)]
puts $report [format "%-28s %d"   instances       $cells]
puts $report [format "%-28s %.1f" core_area_um2   $core_area]
puts $report [format "%-28s %.2f" utilization_pct [expr {100.0 * $used / $core_area}]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    set total [expr {$total + $slack}]
  }
  if { $worst eq "" } {
    set path [lindex [find_timing_paths -path_group $name] 0]
    set worst [expr {$path eq "" ? "none" : [get_property $path slack]}]
  }
  puts $report [format "%-28s %s" "setup_wns_${name}_ps" \
    [expr {[string is double -strict $worst] ? [format %.1f $worst] : $worst}]]
  puts $report [format "%-28s %.1f" "setup_tns_${name}_ps" $total]
}
close $report

# Worst paths of each clock
set paths $::env(REPORTS_DIR)/placed_slow_paths.rpt
file delete $paths
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 >> $paths
}
puts [exec cat $::env(REPORTS_DIR)/placed_slow.rpt]
report_tns
report_wns
