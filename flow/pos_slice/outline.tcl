# ============================================================================
# outline.tcl : slice outline from the netlist area
# ============================================================================

# The floorplan stage repairs setup before any stage that reads the
# restricted list, so the list is set here first.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/scripts/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------

# Flops are counted at their scan twin's area, since the swap comes after
# the outline is fixed.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin ne "" && [$db findMaster $twin] ne "NULL" } {
    set master [$db findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Core size at the target utilization
# ----------------------------------------------------------------------------

# The layout adds repair, hold, tree and port cells to the netlist's area.
# The target holds for the routed slice, so the outline is sized for them.
set cell_area   [expr {$cell_area * (1.0 + $::env(LAYOUT_GROWTH))}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set tap         [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area    [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set row_height  0.27

# Taps depend on the size, so the size is solved twice.
set tap_total 0.0
for { set pass 0 } { $pass < 2 } { incr pass } {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
  set core_w    [expr {sqrt($core_area / $aspect)}]
  set core_h    [expr {$core_w * $aspect}]
  set rows      [expr {int($core_h / $row_height)}]
  set tap_total [expr {$rows * (2 + ceil($core_w / $::env(TAP_DISTANCE))) * $tap_area}]
}

# Die edges on 0.432 um in x and 2.16 um in y, so that the partition sits on
# sites, rows and the M4 and M5 tracks of the top wherever it is placed there.
set die_w [expr {ceil(($core_w + 2 * $margin) / 0.432) * 0.432}]
set die_h [expr {ceil(($core_h + 2 * $margin) / 2.16) * 2.16}]
set core_w [expr {$die_w - 2 * $margin}]
set core_h [expr {$die_h - 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2 with layout growth (%d flops as scan twins), macros %.1f um2, taps %.1f um2" \
  $cell_area $flops $macro_area $tap_total]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_w $die_h $core_w $core_h \
  [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_w * $core_h)}]]
