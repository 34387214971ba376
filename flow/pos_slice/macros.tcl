# ============================================================================
# macros.tcl : slice SRAM placement from the data flow
# ============================================================================

source $::env(FLOW_DIR)/scripts/macro_sizes.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_ux - $core_lx}]
set mid_y   [expr {($core_ly + $core_uy) / 2.0}]

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

set tables  {}
set tracker {}
set banks   {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram_32x46   { lappend tables  $inst }
    fakeram7_128x64 { lappend tracker $inst }
    fakeram7_64x256 { lappend banks   $inst }
  }
}
set tables [lsort -command by_name $tables]
set banks  [lsort -command by_name $banks]
if { [llength $tables] != 4 || [llength $tracker] != 1 || [llength $banks] != 2 } {
  utl::error FLW 901 "Slice macros: expected 4 table, 1 tracker and 2 buffer SRAMs,\
    found [llength $tables], [llength $tracker] and [llength $banks]"
}

# A supply strap of M5 that covers only part of an SRAM's M4 supply bar end
# leaves an M4 via pad of a width that the kit's M4.W.3 rule bars. Each SRAM
# steps away from the core edge it stands at, by 0.216 um, until no bar end
# lies inside a strap.
proc bar_ends { master orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set low  $width
  set high 0.0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low  [expr {min($low,  [$box xMin] / double($dbu))}]
        set high [expr {max($high, [$box xMax] / double($dbu))}]
      }
    }
  }
  if { $orient eq "MY" } {
    return [list [expr {$width - $high}] [expr {$width - $low}]]
  }
  return [list $low $high]
}

proc inside_strap { x } {
  global core_lx
  set width   $::env(STRAP_WIDTH)
  set spacing $::env(STRAP_SPACING)
  set pitch   $::env(STRAP_PITCH)
  set phase [expr {fmod($x - $core_lx - $::env(STRAP_OFFSET) + $width / 2.0 + 10 * $pitch, $pitch)}]
  set tolerance 0.001
  if { $phase > $tolerance && $phase < $width - $tolerance } {
    return 1
  }
  set vss [expr {$width + $spacing}]
  return [expr {$phase > $vss + $tolerance && $phase < $vss + $width - $tolerance}]
}

proc clear_of_straps { inst x orient direction } {
  lassign [bar_ends [$inst getMaster] $orient] low high
  for { set step 0 } { $step < 20 } { incr step } {
    set trial [expr {$x + $direction * $step * 0.216}]
    if { ![inside_strap [expr {$trial + $low}]] && ![inside_strap [expr {$trial + $high}]] } {
      return $trial
    }
  }
  utl::error FLW 902 "Slice macros: no place for [$inst getName] clear of the straps"
}

proc put_macro { inst x y orient { direction -1 } } {
  set x [clear_of_straps $inst $x $orient $direction]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set depth [add_sram_pin_keepout $inst]
  puts [format "Macro %-40s %-16s at %8.3f %8.3f %-4s keep-out %.2f um" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient $depth]
}

# ----------------------------------------------------------------------------
# Write-buffer banks
# ----------------------------------------------------------------------------

# Stacked on the east edge about mid height, R0, so that the pins on the
# left edge face the logic. Bank 0 below bank 1.
set bank_w [width_of  [lindex $banks 0]]
set bank_h [height_of [lindex $banks 0]]
set bank_gap $::env(BANK_GAP)
put_macro [lindex $banks 0] [expr {$core_ux - $bank_w}] [expr {$mid_y - $bank_gap / 2.0 - $bank_h}] R0
put_macro [lindex $banks 1] [expr {$core_ux - $bank_w}] [expr {$mid_y + $bank_gap / 2.0}] R0

# ----------------------------------------------------------------------------
# Tracker
# ----------------------------------------------------------------------------

# West edge at mid height, mirrored so that its pins face east.
set tracker_h [height_of $tracker]
put_macro $tracker $core_lx [expr {$mid_y - $tracker_h / 2.0}] MY 1

# ----------------------------------------------------------------------------
# Match table
# ----------------------------------------------------------------------------

# Two back-to-back pairs under the north edge, at a third and two thirds of
# the width. Each pair shows its pins outward, so no row piece is left
# between two macros.
set table_w [width_of  [lindex $tables 0]]
set table_h [height_of [lindex $tables 0]]
set table_y [expr {$core_uy - $::env(TABLE_EDGE_GAP) - $table_h}]
foreach pair {0 1} {
  set centre [expr {$core_lx + ($pair + 1) * $core_w / 3.0}]
  put_macro [lindex $tables [expr {2 * $pair}]]     [expr {$centre - $table_w}] $table_y R0
  put_macro [lindex $tables [expr {2 * $pair + 1}]] $centre $table_y MY 1
}
