# ============================================================================
# outline.tcl : top outline from the slice size and the bands
# ============================================================================

# The floorplan stage repairs setup before any stage that reads the
# restricted list, so the list is set here first.
set_dont_use $::env(DONT_USE_CELLS)

# Settings of the router's own, kept with the tool layer
if { [info exists ::env(TOOL_TCL)] && $::env(TOOL_TCL) ne "" } {
  source $::env(TOOL_TCL)
}

set db     [ord::get_db]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set slice  [$db findMaster pos_slice]
if { $slice eq "NULL" } {
  utl::error FLW 930 "Top outline: no abstract of pos_slice is loaded"
}
set slice_w [expr {[$slice getWidth]  / double($dbu)}]
set slice_h [expr {[$slice getHeight] / double($dbu)}]

# Across: two strips, four slices and three channels. Up: the south band,
# the slice row and the north band.
set margin $::env(CORE_MARGIN)
set core_w [expr {2 * $::env(SIDE_STRIP) + 4 * $slice_w + 3 * $::env(SLICE_CHANNEL)}]
set core_h [expr {$::env(SOUTH_BAND) + $slice_h + $::env(NORTH_BAND)}]
set die_w  [expr {$core_w + 2 * $margin}]
set die_h  [expr {$core_h + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_w - $margin}] [expr {$die_h - $margin}]]

puts [format "Outline: slice %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $slice_w $slice_h $die_w $die_h [expr {$die_w / $die_h}]]
