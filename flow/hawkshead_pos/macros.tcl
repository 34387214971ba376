# ============================================================================
# macros.tcl : slice row and read-return banks
# ============================================================================

source $::env(FLOW_DIR)/scripts/macro_sizes.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Slices go exactly where the outline put them. SRAMs may move to put
# their pins on track.
proc put_macro { inst x y orient args } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient {*}$args
  $inst setPlacementStatus FIRM
  puts [format "Macro %-44s %-16s at %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient]
}

set slices {}
set banks  {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    pos_slice       { lappend slices $inst }
    fakeram7_64x256 { lappend banks  $inst }
  }
}
set slices [lsort -command by_name $slices]
set banks  [lsort -command by_name $banks]
if { [llength $slices] != 4 || [llength $banks] != 4 } {
  utl::error FLW 931 "Top macros: expected 4 slices and 4 read-return SRAMs,\
    found [llength $slices] and [llength $banks]"
}

# ----------------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------------

# West to east in name order, all R0, on the south band
set slice_w [width_of [lindex $slices 0]]
set slice_y [expr {$core_ly + $::env(SOUTH_BAND)}]
set index 0
foreach slice $slices {
  put_macro $slice [expr {$core_lx + $::env(SIDE_STRIP) + $index * ($slice_w + $::env(SLICE_CHANNEL))}] \
    $slice_y R0 -exact
  incr index
}

# The channels are kept for the repeaters of the buses that cross the slice
# row. A soft blockage keeps logic out during global placement and lets
# repair buffers in.
for { set index 1 } { $index < [llength $slices] } { incr index } {
  set west [[lindex $slices [expr {$index - 1}]] getBBox]
  set east [[lindex $slices $index] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Read-return banks
# ----------------------------------------------------------------------------

# Each port's two banks stand in the north band above its end of the slice
# row, pins facing each other across a channel that holds both keep-outs
# and the buffer's read and write logic.
set bank_w   [width_of  [lindex $banks 0]]
set bank_h   [height_of [lindex $banks 0]]
set bank_y   [expr {$core_uy - $::env(BANK_EDGE_GAP) - $bank_h}]
set keepout  [sram_pin_keepout_depth [[lindex $banks 0] getMaster]]
set channel  [expr {ceil((2 * $keepout + $::env(BANK_CHANNEL_LOGIC)) / 0.432) * 0.432}]
set west_x   [expr {$core_lx + $::env(SIDE_STRIP)}]
set east_x   [expr {$core_ux - $::env(SIDE_STRIP) - 2 * $bank_w - $channel}]
foreach pair [list [lrange $banks 0 1] [lrange $banks 2 3]] x [list $west_x $east_x] {
  set x [expr {round($x / 0.432) * 0.432}]
  put_macro [lindex $pair 0] $x $bank_y MY
  put_macro [lindex $pair 1] [expr {$x + $bank_w + $channel}] $bank_y R0
  add_sram_pin_keepout [lindex $pair 0]
  add_sram_pin_keepout [lindex $pair 1]
}
