# ============================================================================
# macro_sizes.tcl : macro sizes and SRAM pin keep-outs
# ============================================================================

proc by_name { a b } {
  string compare [$a getName] [$b getName]
}

proc width_of { inst } {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of { inst } {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The SRAM inputs need about five hold buffers each. A soft blockage on the
# pin edge keeps logic out during global placement and leaves room for them.
proc sram_pin_keepout_depth { master } {
  set db      [ord::get_db]
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer  [$db findMaster $::env(HOLD_BUFFER_CELL)]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
      incr inputs
    }
  }
  set edge  [expr {[$master getHeight] / double($dbu)}]
  set depth [expr {$inputs * $::env(HOLD_BUFFERS_PER_PIN) * $buffer_area \
    / $::env(HOLD_BUFFER_DENSITY) / $edge}]
  return [expr {max($depth, 1.0)}]
}

# Blockage beside the edge that carries the pins. The pins are on the left
# edge of the master, so R0 and MX face west and MY and R180 face east.
proc add_sram_pin_keepout { inst } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set depth  [expr {int([sram_pin_keepout_depth [$inst getMaster]] * $dbu)}]
  set box    [$inst getBBox]
  set core   [$block getCoreArea]
  if { [$inst getOrient] in {R0 MX} } {
    set x1 [expr {max([$box xMin] - $depth, [$core xMin])}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {min([$box xMax] + $depth, [$core xMax])}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  return [expr {($x2 - $x1) / double($dbu)}]
}
