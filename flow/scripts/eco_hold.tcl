# ============================================================================
# eco_hold.tcl : last hold misses mended on the routed database
# ============================================================================

# The repairs before routing read estimated wires. Once routed, a few paths
# into the SRAMs came out short of hold, so the routed database is extracted
# and only new delay cells go in, with their nets routed again.

set block [ord::get_db_block]

# Extracted wires for every corner
proc read_extracted { name } {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

set_propagated_clock [all_clocks]
read_extracted 5_2_eco_before
report_worst_slack -min -digits 1
global_route -start_incremental

# Existing cells stay where they are.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $::env(HOLD_DELAY_CELLS)

set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend added $inst
  }
}
puts "ECO hold: [llength $added] cells added"

if { [llength $added] == 0 } {
  global_route -end_incremental
} else {
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq "PLACED" } {
      $inst setPlacementStatus PLACED
    }
  }

  # Every net on a new cell lost its old wiring's ends.
  set nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO hold: [dict size $nets] nets routed again"

  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0 \
    -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt

  read_extracted 5_2_eco_after
  report_worst_slack -min -digits 1
}
