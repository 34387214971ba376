# ============================================================================
# cts_prepare.tcl : clock wire estimate and SRAM clock pins
# ============================================================================

# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed on M5 at 19 ohm/um. The stock value overstates the insertion delay
# that the tree builder balances against.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced apart from the
# registers, so the SRAMs are clocked early and their inputs need many hold
# buffers. Their clock pins are disconnected here and hung on the register
# tree after it is built.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  }
}

# Hardened partitions stay on the tree, which balances them by the
# insertion delay in their views.
set sram_masters "fakeram*"
if { [info exists ::env(CTS_SRAM_MASTERS)] } {
  set sram_masters $::env(CTS_SRAM_MASTERS)
}

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match $sram_masters [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || $net ni $clock_nets } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clocks: [llength $::sram_clock_pins] macro clock pins taken off the tree"
