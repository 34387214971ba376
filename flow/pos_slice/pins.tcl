# ============================================================================
# pins.tcl : slice pins by interface and edge
# ============================================================================

proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Span of an edge as shares of the die width
proc edge_span { edge from to } {
  set block [ord::get_db_block]
  set die_w [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $die_w}] [expr {$to * $die_w}]]
}

proc pin_group { edge from to patterns } {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_matching $pattern]
  }
  set_io_pin_constraint -pin_names $names -region [edge_span $edge $from $to]
  puts [format "Pins: %4d on %-6s %s" [llength $names] $edge $patterns]
}

# ----------------------------------------------------------------------------
# North edge: requests, write data, responses, status, clock and test
# ----------------------------------------------------------------------------

pin_group top 0.02 0.30 {req_* cfg_* stat_*}
pin_group top 0.30 0.36 {core_clk core_rst_n scan_en test_mode scan_in scan_out}
pin_group top 0.36 0.98 {wresp_* wdata_*}

# ----------------------------------------------------------------------------
# South edge: dispatch, memory write data, completions
# ----------------------------------------------------------------------------

pin_group bottom 0.02 0.30 {disp_* cmpl_*}
pin_group bottom 0.30 0.98 {mwdata_*}
