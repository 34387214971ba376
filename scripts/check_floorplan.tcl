# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

# Runs in the layout flow's environment. CHECK_ODB points it at another
# database.

set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc note { message } {
  puts "check_floorplan: $message"
}

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Targets of each level
# ----------------------------------------------------------------------------

# Edge of each interface, as north, south, west or east
set targets [dict create \
  pos_slice [dict create \
    utilization     54.0 \
    tolerance       3.0 \
    top_layer       M5 \
    supply_layers   {M1 M2 M5} \
    pin_layers      {M4 M5} \
    chains          {{scan_in scan_out}} \
    edges {
      north {req_* wdata_* wresp_* cfg_* stat_* core_clk core_rst_n scan_en test_mode scan_in scan_out}
      south {disp_* mwdata_* cmpl_*}
    }] \
  hawkshead_pos [dict create \
    aspect          1.6 \
    channel         12.0 \
    strip           12.0 \
    strip_cells     {west u_pass.west_q* east u_pass.east_q*} \
    top_layer       M7 \
    supply_layers   {M1 M2 M5 M8 M9} \
    pin_layers      {M4 M5 M6 M7} \
    chains          {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}} \
    edges {
      north {s0_axi_* s1_axi_* s_axil_* core_clk core_rst_n lite_clk lite_rst_n scan_en test_mode scan_in* scan_out*}
      south {m_axi_*}
      west  {pt_din* pt_clk pt_rst_n}
      east  {pt_dout*}
    }]]

if { ![dict exists $targets $level] } {
  fail "no floorplan targets for level $level"
  exit 1
}
set target [dict get $targets $level]

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization: standard cells, taps and macros over the core
# ----------------------------------------------------------------------------

if { [dict exists $target utilization] } {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match FILL* [$master getName]] || [string match DECAP* [$master getName]] } {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  note [format "utilization %.2f%%, target %.1f%%" $utilization [dict get $target utilization]]
  if { abs($utilization - [dict get $target utilization]) > [dict get $target tolerance] } {
    fail [format "utilization %.2f%% is more than %.1f points from %.1f%%" $utilization \
      [dict get $target tolerance] [dict get $target utilization]]
  }
}

# ----------------------------------------------------------------------------
# Pins: interface on its edge, on an allowed layer
# ----------------------------------------------------------------------------

proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set distances [list \
      north [expr {[$die yMax] - [$box yMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] \
      west  [expr {[$box xMin] - [$die xMin]}] \
      east  [expr {[$die xMax] - [$box xMax]}]]
    set best ""
    set nearest ""
    foreach {edge distance} $distances {
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
        set best $edge
      }
    }
    return [list $best [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]]
  }
  return {unplaced none}
}

set edges [dict get $target edges]
set wrong_edge {}
set wrong_layer {}
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set planned ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set planned $edge
      }
    }
  }
  if { $planned eq "" } {
    lappend unplanned $name
    continue
  }
  lassign [pin_edge $bterm] edge layer
  if { $edge ne $planned } {
    lappend wrong_edge "$name ($edge, planned $planned)"
  }
  if { $layer ni [dict get $target pin_layers] } {
    lappend wrong_layer "$name ($layer)"
  }
}
note "[llength [$block getBTerms]] ports checked against their edges"
if { [llength $unplanned] > 0 } {
  fail "[llength $unplanned] ports belong to no planned interface, first [lrange $unplanned 0 4]"
}
if { [llength $wrong_edge] > 0 } {
  fail "[llength $wrong_edge] pins on the wrong edge, first [lrange $wrong_edge 0 4]"
}
if { [llength $wrong_layer] > 0 } {
  fail "[llength $wrong_layer] pins on a layer other than [dict get $target pin_layers], first [lrange $wrong_layer 0 4]"
}

# ----------------------------------------------------------------------------
# SRAMs: pin edge toward the logic, with a keep-out for the hold buffers
# ----------------------------------------------------------------------------

# Five BUFx2 an input at half density, spread along the pin edge
proc keepout_depth { master } {
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
      incr inputs
    }
  }
  return [expr {max(1.0, $inputs * 5 * $area / 0.5 / [um [$master getHeight]])}]
}

proc boxes_overlap { ax1 ay1 ax2 ay2 bx1 by1 bx2 by2 } {
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set srams 0
foreach inst $macros {
  set master [$inst getMaster]
  if { ![string match fakeram* [$master getName]] } {
    continue
  }
  incr srams
  set name  [$inst getName]
  set box   [$inst getBBox]
  set depth [expr {int([keepout_depth $master] * $dbu) - 2}]

  # The master has its pins on the left edge.
  if { [$inst getOrient] in {R0 MX} } {
    set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    set side west
  } elseif { [$inst getOrient] in {MY R180} } {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    set side east
  } else {
    fail "SRAM $name is turned ([$inst getOrient]), so its pins leave the M4 direction"
    continue
  }
  lassign $strip sx1 sy1 sx2 sy2
  if { $sx1 < [$core xMin] || $sx2 > [$core xMax] } {
    fail "SRAM $name faces the $side core edge with its pins"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if { $other ne $inst && [boxes_overlap $sx1 $sy1 $sx2 $sy2 [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] } {
      fail "SRAM $name faces macro [$other getName] with its pins"
    }
  }

  # A soft blockage must cover the strip.
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if { [$blockage isSoft] && [$bbox xMin] <= $sx1 + 2 && [$bbox xMax] >= $sx2 - 2 &&
         [$bbox yMin] <= $sy1 && [$bbox yMax] >= $sy2 } {
      set covered 1
    }
  }
  if { !$covered } {
    fail [format "SRAM %s has no keep-out of %.2f um on its %s pin edge" $name [um $depth] $side]
  }
}
note "$srams SRAMs checked for orientation and keep-outs"

# No standard cell inside the row halo of a macro
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu) - 1}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set ibox [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if { [boxes_overlap [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax] \
          [expr {[$mbox xMin] - $halo_x}] [expr {[$mbox yMin] - $halo_y}] \
          [expr {[$mbox xMax] + $halo_x}] [expr {[$mbox yMax] + $halo_y}]] } {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
if { [llength $intruders] > 0 } {
  fail "[llength $intruders] cells inside a macro halo, first [lrange $intruders 0 2]"
}

# ----------------------------------------------------------------------------
# Partitions at the top: a row in R0 with narrow channels
# ----------------------------------------------------------------------------

if { [dict exists $target channel] } {
  set slices {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq "pos_slice" } {
      lappend slices [list $inst [[$inst getBBox] xMin]]
    }
  }
  set slices [lsort -integer -index 1 $slices]
  if { [llength $slices] != 4 } {
    fail "[llength $slices] slices placed, 4 planned"
  }
  set previous ""
  set index 0
  foreach entry $slices {
    set inst [lindex $entry 0]
    set box  [$inst getBBox]
    if { [$inst getOrient] ne "R0" } {
      fail "slice [$inst getName] is in [$inst getOrient], not R0"
    }
    if { ![string match "*slice$index" [$inst getName]] } {
      fail "slice [$inst getName] is number [expr {$index + 1}] from the west"
    }
    if { $previous ne "" } {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      note [format "channel west of %s %.2f um" [$inst getName] $channel]
      if { $channel > [dict get $target channel] } {
        fail [format "channel west of %s is %.2f um, over %.1f um" [$inst getName] $channel [dict get $target channel]]
      }
      if { [$box yMin] != [$previous yMin] } {
        fail "slice [$inst getName] is not in line with its neighbour"
      }
    }
    set previous $box
    incr index
  }
  # Pass-through stages in their strips
  dict for {side pattern} [dict get $target strip_cells] {
    set inside 0
    set outside {}
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] } {
        continue
      }
      set box [$inst getBBox]
      if { ($side eq "west" && [um [expr {[$box xMax] - [$core xMin]}]] <= [dict get $target strip]) ||
           ($side eq "east" && [um [expr {[$core xMax] - [$box xMin]}]] <= [dict get $target strip]) } {
        incr inside
      } else {
        lappend outside [$inst getName]
      }
    }
    note "$inside cells of $pattern in the $side strip"
    if { $inside == 0 || [llength $outside] > 0 } {
      fail "[llength $outside] cells of $pattern outside the $side strip, first [lrange $outside 0 2]"
    }
  }

  set aspect [expr {double([$die dx]) / [$die dy]}]
  note [format "die %.1f x %.1f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
  if { abs($aspect - [dict get $target aspect]) > 0.1 } {
    fail [format "die aspect %.2f, planned %.1f" $aspect [dict get $target aspect]]
  }
}

# ----------------------------------------------------------------------------
# Scan: every flop a scan flop, chains from scan_in to scan_out
# ----------------------------------------------------------------------------

# The kit has no scan flop with an asynchronous reset. Such flops are the
# reset synchronizers, which test_mode bypasses, and stay off the chains.
# A spare flop that no change has used stays off the chains, with its scan
# input on its group's tie net (specification, section 15.4).
set scan_flops 0
set idle_spares 0
set plain_flops {}
set async_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDF[HL]x} $master] } {
    incr scan_flops
    set si_net [[$inst findITerm SI] getNet]
    if { [string match spare_* [$inst getName]] && $si_net ne "NULL" && [string match spare_*_low [$si_net getName]] } {
      incr idle_spares
    }
  } elseif { [regexp {^DFFASR} $master] } {
    lappend async_flops [$inst getName]
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend plain_flops [$inst getName]
  }
}
if { [llength $plain_flops] > 0 } {
  fail "[llength $plain_flops] flops without scan, first [lrange $plain_flops 0 4]"
}
foreach name $async_flops {
  note "asynchronous-reset flop off the chains: $name"
}

# Scan inputs that a net reaches, through any buffers and inverters that
# repair has put in
proc scan_loads { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "SI" } {
      lappend found $inst
    } elseif { $depth > 0 && [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[scan_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Whether a net reaches a port, through buffers and inverters
proc reaches_port { net port depth } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return 1
    }
  }
  if { $depth == 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" &&
             [reaches_port [$output getNet] $port [expr {$depth - 1}]] } {
          return 1
        }
      }
    }
  }
  return 0
}

set chained 0
foreach chain [dict get $target chains] {
  lassign $chain in_port out_port
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set reached 0
  set visited [dict create]
  while { $net ne "NULL" } {
    set loads [scan_loads $net 64]
    if { [llength $loads] == 0 } {
      set reached [reaches_port $net $out_port 64]
      break
    }
    if { [llength $loads] > 1 } {
      fail "chain $in_port forks into [llength $loads] scan inputs after $length flops"
      break
    }
    set inst [lindex $loads 0]
    if { [dict exists $visited [$inst getName]] } {
      fail "chain $in_port loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    incr length
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if { $length > 0 && [string match *stage1_q* $last] } {
    fail "chain $in_port ends on the synchronizer stage $last"
  }
  note "chain $in_port to $out_port: $length flops"
  if { !$reached } {
    fail "chain from $in_port does not reach $out_port"
  }
  incr chained $length
}
if { $idle_spares > 0 } {
  note "$idle_spares spare scan flops off the chains"
}
if { [llength [dict get $target chains]] > 0 && $chained != $scan_flops - $idle_spares } {
  fail "$chained of [expr {$scan_flops - $idle_spares}] scan flops in use are on a chain"
}

# ----------------------------------------------------------------------------
# Routing layers and supply layers
# ----------------------------------------------------------------------------

set top_layer [dict get $target top_layer]
if { $::env(MAX_ROUTING_LAYER) ne $top_layer } {
  fail "the flow routes up to $::env(MAX_ROUTING_LAYER), planned $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if { [$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] != $top_level } {
  fail "the database routes up to level [$block getMaxRoutingLayer], planned $top_layer"
}

set strap_layers [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # Min-area patches of the via stacks are no straps.
      if { ![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL" } {
        dict set strap_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
note "supply wires on $strap_layers"
foreach layer $strap_layers {
  if { $layer ni [dict get $target supply_layers] } {
    fail "supply wires on $layer, planned only [dict get $target supply_layers]"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

note "$level: [llength $failures] failures"
if { [llength $failures] > 0 } {
  exit 1
}
note "PASS"
