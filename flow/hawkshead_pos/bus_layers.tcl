# ============================================================================
# bus_layers.tcl : routing layers of the buses over the slices
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------------

set row_south ""
set row_north ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pos_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { $row_south eq "" || [$box yMin] < $row_south } {
    set row_south [$box yMin]
  }
  if { $row_north eq "" || [$box yMax] > $row_north } {
    set row_north [$box yMax]
  }
}
if { $row_south eq "" } {
  utl::error FLW 950 "Bus layers: no pos_slice instance"
}

# ----------------------------------------------------------------------------
# Nets across the row and the pass-through
# ----------------------------------------------------------------------------

# North-south nets between the bands (the read data from m_axi_r above
# all) cross the slices on M7, with M6 for their east-west runs. A net
# counts when its pins span more than a quarter of the row, so that the
# parts of a net with repeaters in a channel count too. The pass-through
# hops from the west stage through the channel repeaters run straight east
# on M6, while the short nets inside the strips keep every layer. The
# slices route M1 to M5 only, so these layers are free over them.
proc pin_span { net } {
  set low  ""
  set high ""
  set boxes {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] ne "pos_slice" } {
      lappend boxes [[$iterm getInst] getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { $low eq "" || $y < $low } {
      set low $y
    }
    if { $high eq "" || $y > $high } {
      set high $y
    }
  }
  return [list $low $high]
}

set least_span [expr {($row_north - $row_south) / 4}]
set cross_nets {}
set pass_nets  {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set pass  0
  set strip 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { [$iterm isOutputSignal] &&
         ([string match "u_pass.west_q*" $name] || [string match "pass_repeat_*" $name]) } {
      set pass 1
    } elseif { [string match "u_pass.*" $name] } {
      set strip 1
    }
  }
  if { $pass } {
    lappend pass_nets [$net getName]
    continue
  }
  if { $strip } {
    continue
  }
  lassign [pin_span $net] low high
  if { $low eq "" } {
    continue
  }
  set overlap [expr {min($high, $row_north) - max($low, $row_south)}]
  if { $overlap > $least_span } {
    lappend cross_nets [$net getName]
  }
}

if { [llength $cross_nets] > 0 } {
  set_net_routing -layers $::env(BUS_CROSS_LAYERS) [get_nets $cross_nets]
}
if { [llength $pass_nets] > 0 } {
  set_net_routing -layers $::env(BUS_PASS_LAYERS) [get_nets $pass_nets]
}
puts "Bus layers: [llength $cross_nets] nets across the slice row on $::env(BUS_CROSS_LAYERS),\
  [llength $pass_nets] pass-through nets on $::env(BUS_PASS_LAYERS)"
