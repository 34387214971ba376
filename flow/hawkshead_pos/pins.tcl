# ============================================================================
# pins.tcl : top pins by interface and edge
# ============================================================================

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Span of an edge as shares of its length
proc edge_span { edge from to } {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set length [expr {$edge in {top bottom} ? [$die dx] / double($dbu) : [$die dy] / double($dbu)}]
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

proc pin_group { edge from to patterns } {
  set names [ports_matching $patterns]
  set_io_pin_constraint -pin_names $names -region [edge_span $edge $from $to]
  puts [format "Pins: %4d on %-6s %s" [llength $names] $edge $patterns]
}

# Span of the die that an instance covers, as shares of the width or height
proc instance_span { name axis } {
  set block [ord::get_db_block]
  set box   [[$block findInst $name] getBBox]
  set die   [$block getDieArea]
  if { $axis eq "x" } {
    return [list [expr {[$box xMin] / double([$die dx])}] [expr {[$box xMax] / double([$die dx])}]]
  }
  return [list [expr {[$box yMin] / double([$die dy])}] [expr {[$box yMax] / double([$die dy])}]]
}

# ----------------------------------------------------------------------------
# North edge: ingress port 0 west, Lite and clocks in the centre, port 1 east
# ----------------------------------------------------------------------------

pin_group top 0.04 0.42 {s0_axi_*}
pin_group top 0.42 0.58 {s_axil_* core_clk core_rst_n lite_clk lite_rst_n scan_en test_mode scan_in* scan_out*}
pin_group top 0.58 0.96 {s1_axi_*}

# ----------------------------------------------------------------------------
# South edge: memory-controller port
# ----------------------------------------------------------------------------

# The read channel enters under u_slice1, so its data can run north over
# that slice on M7 to the read-return buffer, since no channel holds it.
lassign [instance_span u_slice1 x] read_from read_to
pin_group bottom $read_from $read_to {m_axi_r*}
pin_group bottom 0.04 [expr {$read_from - 0.01}] {m_axi_aw* m_axi_ar*}
pin_group bottom [expr {$read_to + 0.01}] 0.96 {m_axi_w* m_axi_b*}

# ----------------------------------------------------------------------------
# West and east edges: pass-through bus
# ----------------------------------------------------------------------------

# Each bus pin sits at the height of its bit's repeaters in the channels,
# spread in bit order over the slice row, so that each bit runs straight
# across the die.
lassign [instance_span u_slice0 y] bus_from bus_to
pin_group left [expr {$bus_to + 0.02}] [expr {$bus_to + 0.06}] {pt_clk pt_rst_n}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set row   [[$block findInst u_slice0] getBBox]
foreach {x bus} [list [$die xMin] pt_din [$die xMax] pt_dout] {
  set names [ports_matching [list "${bus}*"]]
  set pitch [expr {double([$row dy]) / [llength $names]}]
  foreach name $names {
    regexp {\[([0-9]+)\]} $name -> index
    set y [expr {([$row yMin] + ($index + 0.5) * $pitch) / $dbu}]
    place_pin -pin_name $name -layer $::env(PASS_PIN_LAYER) -location [list [expr {$x / double($dbu)}] $y] \
      -force_to_die_boundary
  }
  puts [format "Pins: %4d on %-6s %s in bit order, %.3f um apart" [llength $names] \
    [expr {$bus eq "pt_din" ? "left" : "right"}] $bus [expr {$pitch / $dbu}]]
}
