# ============================================================================
# eco_hold.tcl : last hold misses mended on the routed database
# ============================================================================

# The repairs before routing read estimated wires. Once routed, a few paths
# came out short of hold, so the routed database is extracted and one delay
# cell goes in front of each endpoint under the margin, with its nets routed
# again. A general hold repair here padded hundreds of endpoints that
# already met the margin (912 cells in the slice for 3 short endpoints).

set block  [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set cell   $::env(ECO_HOLD_CELL)
set rounds $::env(ECO_HOLD_ROUNDS)

# Macro inputs read a few ps worse in sign-off than in this extraction, so
# they get a margin of their own.
set macro_margin $::env(ECO_HOLD_MACRO_MARGIN)
set macro_cells  $::env(ECO_HOLD_MACRO_CELLS)

# Extracted wires for every corner, by sign-off's extraction in a process
# of its own. The place-and-route tool's extraction read the input ports'
# hold 3 to 4 ps better than sign-off, so a margin of 7 ps left +3.1 ps.
set ::extract_script [file join [file dirname [info script]] extract.tcl]
proc read_extracted { name } {
  set def  $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(SIGNOFF_EXTRACTOR) -no_init -no_splash -exit $::extract_script >@ stdout 2>@ stderr
  file delete $def
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Endpoints under their margin at any corner
proc short_endpoints { margin macro_margin macro_cells } {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {max($margin, $macro_margin)}] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if { [catch { get_property [get_cells -of_objects $pin] ref_name } master] } {
      puts "ECO hold: port [get_full_name $pin] is left to its budget"
      continue
    }
    set limit  $margin
    foreach pattern $macro_cells {
      if { [string match $pattern $master] } {
        set limit $macro_margin
      }
    }
    if { [get_property $path_end slack] < $limit } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set_propagated_clock [all_clocks]
read_extracted 5_2_eco_round0
report_worst_slack -min -digits 1

set total 0
for { set round 1 } { $round <= $rounds } { incr round } {
  set pins [short_endpoints $margin $macro_margin $macro_cells]
  puts "ECO hold round $round: [llength $pins] endpoints under $margin, or $macro_margin at a macro"
  if { [llength $pins] == 0 } {
    break
  }

  # Existing cells stay where they are.
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental

  # One delay cell in front of each short endpoint
  set nets [dict create]
  set index 0
  foreach pin $pins {
    puts "ECO hold round $round: [get_full_name $pin]"
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name eco_hold_${round}_$index -net_name eco_hold_${round}_$index
    incr index
  }
  incr total $index

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # The new cells' nets and the nets they were cut from lose their wiring.
  foreach inst [$block getInsts] {
    if { [string match eco_hold_${round}_* [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO hold round $round: $index cells added, [dict size $nets] nets routed again"

  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0 \
    -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt

  read_extracted 5_2_eco_round$round
  report_worst_slack -min -digits 1
}
puts "ECO hold: $total cells added"

# An endpoint still under its margin after the last round stops the stage,
# since a further round of the same cell may not reach it either.
set pins [short_endpoints $margin $macro_margin $macro_cells]
if { [llength $pins] } {
  utl::error FLW 960 "ECO hold: [llength $pins] endpoints still under $margin, or $macro_margin at a macro, after $rounds rounds, among them [get_full_name [lindex $pins 0]]"
}
