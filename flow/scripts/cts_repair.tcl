# ============================================================================
# cts_repair.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A leaf behind a clock gate would stop the SRAM with its registers.
proc behind_gate { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "" } {
      return 0
    }
  }
  return 1
}

# Name of the clock port at the root of a clock net
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "" } {
      return ""
    }
  }
  return ""
}

proc drives_registers { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" &&
         [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || ![drives_registers $net] || [behind_gate $net] } {
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "" } {
    continue
  }
  set box [[$driver getInst] getBBox]
  lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [clock_root $net]]
}

# Each SRAM gets a buffer of its own beside the nearest leaf of its own
# clock, fed from the net above that leaf. Its 25 fF clock pin put straight
# on a leaf made the SRAM and the registers there about 60 ps late.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name clock_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box   [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_clock
    if { $leaf_clock ne $clock_name } {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 930 "SRAM clocks: no ungated $clock_name register leaf for $inst_name/$pin_name"
  }

  set leaf_buffer [[driver_of $best] getInst]
  set master [$leaf_buffer getMaster]
  set parent ""
  foreach leaf_iterm [$leaf_buffer getITerms] {
    if { [$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL" } {
      set parent [$leaf_iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block $master "sram_clkbuf_$index"]
  set net    [odb::dbNet_create $block "sram_clknet_$index"]
  $net setSigType CLOCK
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $parent
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  puts [format "SRAM clocks: %s/%s on %s (%s) beside %s" $inst_name $pin_name \
    [$buffer getName] [$master getName] [$leaf_buffer getName]]
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Related clocks balanced at their registers
# ----------------------------------------------------------------------------

# The tree builder balances each clock alone. Where two clocks are timed as
# synchronous, the earlier tree gets a chain of clock buffers at its root
# until its mean register latency meets the other's, so that paths between
# them need no hold padding.
proc mean_register_latency { clock } {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [get_property [$pin instance] is_macro] } {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 931 "Clock balance: no registers on $clock"
  }
  return [expr {$sum / $count}]
}

if { [info exists ::env(CTS_BALANCE_CLOCKS)] } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set balance_master [[ord::get_db] findMaster $::env(CTS_BALANCE_CELL)]
  foreach pair $::env(CTS_BALANCE_CLOCKS) {
    lassign [split $pair :] early_clock late_clock
    set port_net [[$block findBTerm $early_clock] getNet]
    set target   [mean_register_latency $late_clock]
    set stages   0
    while { [mean_register_latency $early_clock] < $target - $::env(CTS_BALANCE_TOLERANCE) } {
      if { $stages >= 64 } {
        utl::error FLW 932 "Clock balance: $early_clock still early after $stages stages"
      }
      set loads {}
      foreach iterm [$port_net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      set first [[lindex $loads 0] getInst]
      set buffer [odb::dbInst_create $block $balance_master "${early_clock}_balance_$stages"]
      set net    [odb::dbNet_create $block "${early_clock}_balance_net_$stages"]
      $net setSigType CLOCK
      $buffer setLocation {*}[$first getLocation]
      $buffer setPlacementStatus PLACED
      foreach iterm $loads {
        $iterm connect $net
      }
      foreach buffer_iterm [$buffer getITerms] {
        if { [$buffer_iterm isInputSignal] } {
          $buffer_iterm connect $port_net
        } elseif { [$buffer_iterm isOutputSignal] } {
          $buffer_iterm connect $net
        }
      }
      incr stages
      estimate_parasitics -placement
    }
    puts [format "Clock balance: %s at %.1f ps after %d stages, %s at %.1f ps" $early_clock \
      [mean_register_latency $early_clock] $stages $late_clock $target]
  }
  global_connect
}

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

# The SDC counts port delays from the mean arrival at the registers, which
# it can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------------

repair_timing_helper -setup

# Delay cells serve hold alone. Setup repair would use them as slow buffers.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_DELAY_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
