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
#
# Each corner's endpoints are timed in a process of that corner alone, as
# sign-off times them. With both corners in one session the port budgets
# took their reference register from both, and the input ports read hold
# 2.4 ps better at FF than sign-off did (run r27).
set ::script_dir [file dirname [info script]]
proc short_endpoints { name margin macro_margin macro_cells } {
  set def  $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(SIGNOFF_EXTRACTOR) -no_init -no_splash -exit $::script_dir/extract.tcl >@ stdout 2>@ stderr

  set names {}
  foreach corner $::env(CORNERS) {
    set ::env(HOLD_LIB_FILES) $::env([string toupper $corner]_LIB_FILES)
    set ::env(HOLD_DEF)       $def
    set ::env(HOLD_SPEF)      $spef
    set ::env(HOLD_SDC)       $::env(LEVEL_SDC)
    set ::env(HOLD_LIMIT)     [expr {max($margin, $macro_margin)}]
    set ::env(HOLD_OUT)       $::env(RESULTS_DIR)/$name.$corner.hold
    set ::env(SIGNOFF_ROLE)   $corner
    exec $::env(SIGNOFF_EXTRACTOR) -no_init -no_splash -exit $::script_dir/hold_endpoints.tcl >@ stdout 2>@ stderr
    unset ::env(SIGNOFF_ROLE)

    set file [open $::env(HOLD_OUT) r]
    foreach line [split [string trim [read $file]] "\n"] {
      if { $line eq "" } {
        continue
      }
      lassign $line pin master slack
      if { $master eq "port" } {
        puts "ECO hold: port $pin is left to its budget"
        continue
      }
      set limit $margin
      foreach pattern $macro_cells {
        if { [string match $pattern $master] } {
          set limit $macro_margin
        }
      }
      if { $slack < $limit } {
        lappend names $pin
      }
    }
    close $file
  }
  file delete $def

  set pins {}
  foreach pin_name [lsort -unique $names] {
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] != 1 } {
      utl::error FLW 961 "ECO hold: no single pin named $pin_name"
    }
    lappend pins $pin
  }
  return $pins
}

set pins [short_endpoints 5_2_eco_round0 $margin $macro_margin $macro_cells]
set total 0
for { set round 1 } { $round <= $rounds } { incr round } {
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
    # A spare flop is dont_touch, which would bar the delay cell at its scan
    # input; the cell leaves the spare itself unused.
    set owner [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name eco_hold_${round}_$index -net_name eco_hold_${round}_$index
    $owner setDoNotTouch $kept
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

  set pins [short_endpoints 5_2_eco_round$round $margin $macro_margin $macro_cells]
}
puts "ECO hold: $total cells added"

# ----------------------------------------------------------------------------
# Routing faults that the router left
# ----------------------------------------------------------------------------

# A short beside the SRAM pins outlived all rounds of the router once (run
# r27), and routing its two nets again only moved it to the next pin. Each
# fault takes the wiring of every net with a pin within 2 um of it, so that
# the pin field beside it is routed again as a whole.
proc fault_boxes { report } {
  set boxes {}
  if { ![file exists $report] } {
    return $boxes
  }
  set file [open $report r]
  foreach line [split [read $file] "\n"] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $boxes
}

proc nets_near { block boxes reach } {
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {round(($x0 - $reach) * $dbu)}]
    set y0 [expr {round(($y0 - $reach) * $dbu)}]
    set x1 [expr {round(($x1 + $reach) * $dbu)}]
    set y1 [expr {round(($y1 + $reach) * $dbu)}]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if { [$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
          continue
        }
        set pin [$iterm getBBox]
        if { [$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1 } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

set report $::env(REPORTS_DIR)/[expr {$total > 0 ? "5_2_eco_drc.rpt" : "5_route_drc.rpt"}]
for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
  set boxes [fault_boxes $report]
  if { ![llength $boxes] } {
    break
  }
  set nets [nets_near $block $boxes 2.0]
  puts "Route repair $attempt: [llength $boxes] faults, [llength $nets] nets routed again"
  global_route -start_incremental
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/5_2_repair_drc.rpt
  detailed_route -droute_end_iter 64 -verbose 0 -output_drc $report
}
if { [llength [fault_boxes $report]] } {
  utl::error FLW 962 "Route repair: [llength [fault_boxes $report]] faults left, see $report"
}

# An endpoint still under its margin after the last round stops the stage,
# since a further round of the same cell may not reach it either.
if { [llength $pins] } {
  utl::error FLW 960 "ECO hold: [llength $pins] endpoints still under $margin, or $macro_margin at a macro, after $rounds rounds, among them [get_full_name [lindex $pins 0]]"
}
