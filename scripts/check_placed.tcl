# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed level
# ============================================================================

# Runs in the layout flow's environment. CHECK_ODB and CHECK_SDC point it
# at another database or constraints file.

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
# The level's own constraints, since the flow's copy drops what matched
# nothing
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|does nothing|matches nothing} $line] } {
    fail "constraint: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_messages [sta::redirect_string_end]
set unconstrained {}
set listing 0
foreach line [split $setup_messages "\n"] {
  if { [regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $line -> count] } {
    set listing 1
    continue
  }
  if { $listing && [regexp {^\s+(\S+)$} $line -> endpoint] } {
    lappend unconstrained $endpoint
  } else {
    set listing 0
  }
}
if { [llength $unconstrained] > 0 } {
  fail "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 4]"
}

# ----------------------------------------------------------------------------
# Macros: placed, inside the core, on the grid and on track, no overlap
# ----------------------------------------------------------------------------

set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

proc track_offset { layer coordinate horizontal } {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { $grid eq "NULL" } {
    return -1
  }
  if { $horizontal } {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  if { [llength $origins] < 2 } {
    return -1
  }
  set first [lindex $origins 0]
  set pitch [expr {[lindex $origins 1] - $first}]
  return [expr {($coordinate - $first) % $pitch}]
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name origin $x $y is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set symmetry [expr {[[$inst getMaster] getSymmetryX] ? "X" : ""}][expr {[[$inst getMaster] getSymmetryY] ? "Y" : ""}]
  if { ($orient in {MX R180} && ![[$inst getMaster] getSymmetryX]) ||
       ($orient in {MY R180} && ![[$inst getMaster] getSymmetryY]) } {
    fail "macro $name in $orient, which its symmetry ($symmetry) does not allow"
  }

  # Signal pins must sit on the routing tracks of their layer.
  set off_track 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
          continue
        }
        set shape [odb::Rect]
        $shape init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $shape
        if { [$layer getDirection] eq "HORIZONTAL" } {
          set offset [track_offset $layer [expr {([$shape yMin] + [$shape yMax]) / 2}] 1]
        } else {
          set offset [track_offset $layer [expr {([$shape xMin] + [$shape xMax]) / 2}] 0]
        }
        if { $offset != 0 } {
          incr off_track
        }
      }
    }
  }
  if { $off_track > 0 } {
    fail "macro $name has $off_track pin shapes off the routing tracks"
  }
}

for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] > 0 } {
  fail "[llength $unconnected] supply pins not on a supply net, first [lrange $unconnected 0 4]"
}

foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] } message] } {
    fail "power grid of [$net getName]: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_placed: [llength $macros] macros, [llength $failures] failures"
if { [llength $failures] > 0 } {
  exit 1
}
puts "check_placed: PASS"
