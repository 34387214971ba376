# ============================================================================
# spare_flops.tcl : spare flops hung on the clock tree and put on the chains
# ============================================================================

# The spare stage places every spare flop with its pins on its group's tie
# net. Once the tree stands, each flop whose clock pin is still tied is hung
# on a leaf of a spare clock's tree (SPARE_CLOCKS, by default every chained
# clock), takes the scan enable of its nearest register of that clock and
# goes into the chain just ahead of it. The tree is built without the
# spares, so they move no branch of it: a first layout that gave the spare
# flops to the tree builder came out with 670 more hold buffers at the top
# (run r31). A leaf takes spare flops only while it has fewer sinks than
# the largest leaf that the tree builder made for that clock, and at most
# SPARE_NET_FLOPS of them. The chains are stitched again by leaf after
# this, and the flops are then kept from repair by dont_touch
# (keep_spare_flops): left free, a spare flop was resized by repair in a
# first layout of the slice (run r31), which the spare report caught.
source $::env(FLOW_DIR)/scripts/scan_cells.tcl

set block [ord::get_db_block]

proc keep_spare_flops { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] && [is_scan_flop [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Clock nets and registers
# ----------------------------------------------------------------------------

set chain_clocks {}
foreach spec $::env(SCAN_CHAINS) {
  lappend chain_clocks [lindex [split $spec :] 0]
}
set spare_clocks $chain_clocks
if { [info exists ::env(SPARE_CLOCKS)] } {
  set spare_clocks $::env(SPARE_CLOCKS)
}
foreach clock $spare_clocks {
  if { $clock ni $chain_clocks } {
    utl::error FLW 977 "Spare flops: spare clock $clock has no scan chain"
  }
}

# Taps: the pins of every leaf of a spare clock's tree, a net that drives
# registers, walked from the clock port through buffers and clock gates. A
# leaf that reaches an SRAM or a partition, or lies behind an odd number of
# inverters, is no tap, nor is a leaf behind a clock gate: a spare flop
# there holds its state while the gate is shut, and sign-off's equivalence
# check could not decide its next state (run r31). Feeds: the pins of the
# ungated nets that drive clock gates.
set taps {}
set feeds {}
set net_sinks [dict create]
set net_clock [dict create]
set largest [dict create]
foreach clock $spare_clocks {
  set pending [list [list [[$block findBTerm $clock] getNet] 0 0]]
  while { [llength $pending] } {
    lassign [lindex $pending 0] net inversions gated
    set pending [lrange $pending 1 end]
    if { [dict exists $net_clock [$net getName]] } {
      continue
    }
    dict set net_clock [$net getName] $clock
    set sinks 0
    set registers 0
    set gates 0
    set macro 0
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if { [[$inst getMaster] isBlock] } {
        set macro 1
      }
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr sinks
      if { [string match SDF* $master] } {
        incr registers
      }
      set through [regexp {^(BUF|INV|CKINV|HB)} $master]
      set gate [expr {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
      incr gates $gate
      if { $through || $gate } {
        set parity [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend pending [list [$out getNet] $parity [expr {$gated || $gate}]]
          }
        }
      }
    }
    dict set net_sinks [$net getName] $sinks
    if { $gates > 0 && !$gated && !$macro && $inversions % 2 == 0 } {
      foreach point $points {
        lappend feeds [list $net {*}$point]
      }
    }
    if { $registers == 0 || $macro || $inversions % 2 } {
      continue
    }
    if { ![dict exists $largest $clock] || $sinks > [dict get $largest $clock] } {
      dict set largest $clock $sinks
    }
    if { !$gated } {
      foreach point $points {
        lappend taps [list $net {*}$point]
      }
    }
  }
}

# Registers of a spare clock, gated or not, give the scan enable and the
# place in a chain, each to the spare flops of its own clock: a spare flop
# of pt_clk put ahead of a core_clk register by a later stage left a
# core_clk path into it, which sign-off timed at -48.6 ps (run r31).
set registers [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { [$clock_pin getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL" } {
    continue
  }
  set clock [clock_port $clock_pin]
  if { $clock in $spare_clocks } {
    set box [$inst getBBox]
    dict lappend registers $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if { ![llength $taps] || ![dict size $registers] } {
  utl::error FLW 976 "Spare flops: no clock net or register of a spare clock to hang them on"
}

proc nearest_entry { entries x y index } {
  set best ""
  foreach entry $entries {
    set distance [expr {abs([lindex $entry $index] - $x) + abs([lindex $entry [expr {$index + 1}]] - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $entry
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# ----------------------------------------------------------------------------
# Hang each tied spare flop
# ----------------------------------------------------------------------------

# A net takes spare flops while it has fewer sinks than the largest leaf
# that the tree builder made for its clock, and at most SPARE_NET_FLOPS of
# them, so that no branch below it comes more than a few ps later.
set per_net $::env(SPARE_NET_FLOPS)

# A spare flop takes the nearest ungated leaf with room, so that it is
# clocked with the registers about it. Most of the top's registers lie
# behind clock gates, so where no such leaf lies within SPARE_LEAF_REACH,
# the flop takes a spare leaf: a buffer of SPARE_LEAF_CELL beside it, fed
# from the nearest net that drives clock gates, which clocks it about as
# late as the gated leaves about it, for at most SPARE_LEAF_FLOPS flops
# within the reach. Hung on those nets directly, or on any net of the tree,
# the flops were clocked early and took 6,632 hold buffers at the top (run
# r31).
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {$::env(SPARE_LEAF_REACH) * $dbu}]
set leaf_flops $::env(SPARE_LEAF_FLOPS)
set leaf_master [[ord::get_db] findMaster $::env(SPARE_LEAF_CELL)]
if { $leaf_master eq "NULL" } {
  utl::error FLW 979 "Spare flops: no master $::env(SPARE_LEAF_CELL)"
}

# A net that drives clock gates feeds at most SPARE_FEED_LEAVES spare
# leaves. Without that bound, ten spare leaves hung on the net of the
# response merge's slot gates, whose wire then clocked the gates and the
# read-return SRAMs beside them up to 64 ps later at FF, and the top took
# 700 more hold cells than release 1.1 (run r31).
set feed_limit $::env(SPARE_FEED_LEAVES)
set feed_leaves [dict create]

# Where the nearest such net lies beyond SPARE_FEED_REACH, the spare leaf
# is fed through repeaters of SPARE_LEAF_CELL at most that far apart, the
# first beside the feed. Fed across up to 172 um, the spare leaves' wires
# loaded the gate-driving nets with up to 44 fF, and the top took 496 more
# hold cells than with tied spare flops; with the leaf's buffer at the feed
# instead, its own wire of up to 294 um gave the spare flops 219 ps of
# clock slew at TT, against sign-off's 60 ps (run r31). The repeaters clock
# the leaf later than the gates about it, and the chains, stitched by leaf,
# see that skew on one link a leaf.
set feed_reach [expr {$::env(SPARE_FEED_REACH) * $dbu}]
set far_feeds 0

# Spare leaves of an earlier call: {net x y flops}
set spare_leaves {}
set spare_leaf_index 0
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_spare_(\d+)$} [$inst getName]] } {
    set spare_leaf_index [expr {max($spare_leaf_index, [scan [string range [$inst getName] 13 end] %d] + 1)}]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      } elseif { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        dict incr feed_leaves [[$iterm getNet] getName]
      }
    }
    # Its flops join it near its first flop.
    lassign [$inst getLocation] bx by
    foreach sink [$net getITerms] {
      if { [$sink isInputSignal] } {
        lassign [[$sink getInst] getLocation] bx by
        break
      }
    }
    lappend spare_leaves [list $net $bx $by [expr {[llength [$net getITerms]] - 1}]]
    dict set net_clock [$net getName] [clock_port [$inst findITerm A]]
  }
}

# A repeater stands at the logic cell nearest to its point on the way, so
# that it lands where the spare groups already reach. Placed on the straight
# way, the top's repeaters landed in empty channels, and the tree stage
# added 21 groups for their reach (run r31).
set ::spare_logic_bins [dict create]
set ::spare_logic_bin [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock]
       || [regexp {^(spare_|clkbuf_spare_|TAP|PHY|FILLER)} [$inst getName]]
       || [$inst getPlacementStatus] eq "NONE" } {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend ::spare_logic_bins "[expr {$cx / $::spare_logic_bin}] [expr {$cy / $::spare_logic_bin}]" [list $cx $cy]
}

proc logic_near { x y } {
  set bins $::spare_logic_bins
  set bin $::spare_logic_bin
  set bx [expr {int($x) / $bin}]
  set by [expr {int($y) / $bin}]
  for { set ring 0 } { $ring < 64 } { incr ring } {
    set best ""
    for { set i [expr {$bx - $ring}] } { $i <= $bx + $ring } { incr i } {
      for { set j [expr {$by - $ring}] } { $j <= $by + $ring } { incr j } {
        if { max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $bins "$i $j"] } {
          continue
        }
        foreach point [dict get $bins "$i $j"] {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if { $best eq "" || $distance < $best_distance } {
            set best $point
            set best_distance $distance
          }
        }
      }
    }
    if { $best ne "" } {
      return $best
    }
  }
  return [list $x $y]
}

proc spare_leaf_for { x y } {
  upvar 1 spare_leaves spare_leaves spare_leaf_index spare_leaf_index feeds feeds \
    leaf_reach leaf_reach leaf_flops leaf_flops leaf_master leaf_master block block net_clock net_clock \
    feed_leaves feed_leaves feed_limit feed_limit feed_reach feed_reach far_feeds far_feeds
  set best ""
  set index 0
  foreach leaf $spare_leaves {
    lassign $leaf net bx by count
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if { $count < $leaf_flops && $distance <= $leaf_reach && ($best eq "" || $distance < $best_distance) } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if { $best ne "" } {
    lset spare_leaves $best 3 [expr {[lindex $spare_leaves $best 3] + 1}]
    return [list [lindex $spare_leaves $best 0] $best_distance]
  }
  set open {}
  foreach feed $feeds {
    set name [[lindex $feed 0] getName]
    if { ![dict exists $feed_leaves $name] || [dict get $feed_leaves $name] < $feed_limit } {
      lappend open $feed
    }
  }
  lassign [nearest_entry $open $x $y 1] feed feed_distance
  if { $feed eq "" } {
    utl::error FLW 978 "Spare flops: no net that drives clock gates for a spare leaf"
  }
  dict incr feed_leaves [[lindex $feed 0] getName]

  set source [lindex $feed 0]
  set name clkbuf_spare_$spare_leaf_index
  if { $feed_distance > $feed_reach } {
    lassign $feed - fx fy
    set hops [expr {int(ceil(double($feed_distance) / $feed_reach))}]
    for { set hop 0 } { $hop < $hops } { incr hop } {
      set repeater [odb::dbInst_create $block $leaf_master ${name}_hop$hop]
      set hop_net [odb::dbNet_create $block ${name}_hop${hop}_net]
      $hop_net setSigType CLOCK
      lassign [logic_near [expr {$fx + ($x - $fx) * $hop / double($hops)}] \
        [expr {$fy + ($y - $fy) * $hop / double($hops)}]] rx ry
      $repeater setLocation [expr {int($rx)}] [expr {int($ry)}]
      $repeater setPlacementStatus PLACED
      foreach iterm [$repeater getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $source
        } elseif { [$iterm isOutputSignal] } {
          $iterm connect $hop_net
        }
      }
      dict set net_clock [$hop_net getName] [dict get $net_clock [[lindex $feed 0] getName]]
      set source $hop_net
    }
    incr far_feeds
  }
  incr spare_leaf_index
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $source
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  dict set net_clock [$net getName] [dict get $net_clock [[lindex $feed 0] getName]]
  lappend spare_leaves [list $net $x $y 1]
  return [list $net 0]
}

set spare_leaf_flops 0
set new_leaves [llength $spare_leaves]
set hung 0
set farthest 0
set used_nets [dict create]
foreach flop [$block getInsts] {
  if { ![string match spare_* [$flop getName]] || ![is_scan_flop [[$flop getMaster] getName]] } {
    continue
  }
  set clock_net [[$flop findITerm CLK] getNet]
  if { $clock_net ne "NULL" && ![string match spare_*_low [$clock_net getName]] } {
    continue
  }
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set open {}
  foreach tap $taps {
    set name [[lindex $tap 0] getName]
    if { [dict get $net_sinks $name] < [dict get $largest [dict get $net_clock $name]]
         && (![dict exists $used_nets $name] || [dict get $used_nets $name] < $per_net) } {
      lappend open $tap
    }
  }
  lassign [nearest_entry $open $x $y 1] tap distance
  if { $tap eq "" || $distance > $leaf_reach } {
    lassign [spare_leaf_for $x $y] leaf_net distance
    set tap [list $leaf_net]
    incr spare_leaf_flops
  }
  set tap_net [lindex $tap 0]
  set tap_clock [dict get $net_clock [[lindex $tap 0] getName]]
  lassign [nearest_entry [dict get $registers $tap_clock] $x $y 1] entry -
  set anchor [lindex $entry 0]

  # The group's tie net is dont_touch, so it is released while the flop
  # leaves it.
  set tie_net [[$flop findITerm D] getNet]
  $tie_net setDoNotTouch 0
  $flop setDoNotTouch 0
  set iterm [$flop findITerm CLK]
  $iterm disconnect
  $iterm connect $tap_net
  set iterm [$flop findITerm SE]
  $iterm disconnect
  $iterm connect [[$anchor findITerm SE] getNet]
  set scan_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
  [$flop findITerm QN] connect $scan_net
  set si [$flop findITerm SI]
  $si disconnect
  $si connect [[$anchor findITerm SI] getNet]
  [$anchor findITerm SI] disconnect
  [$anchor findITerm SI] connect $scan_net
  $tie_net setDoNotTouch 1

  dict incr net_sinks [$tap_net getName]
  dict incr used_nets [$tap_net getName]
  set farthest [expr {max($farthest, $distance)}]
  incr hung
}

set most 0
dict for {net count} $used_nets {
  set most [expr {max($most, $count)}]
}
puts [format "Spare flops: %d hung on %d leaves, %d of them on %d new spare leaves (%d of those through repeaters; at most %d a net, largest leaves %s), farthest %.1f um from a pin of its net" \
  $hung [dict size $used_nets] $spare_leaf_flops [expr {[llength $spare_leaves] - $new_leaves}] $far_feeds $most $largest [expr {$farthest / double($dbu)}]]
