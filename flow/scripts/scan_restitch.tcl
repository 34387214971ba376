# ============================================================================
# scan_restitch.tcl : scan chains ordered again by clock leaf
# ============================================================================

# The chains were stitched by location before the tree stood, so a chain
# hopped between leaves of the tree at random, and each such hop needed a
# hold cell for the skew between the leaves (about 1,000 at the top and
# 900 in the slice, run r23). Once the tree is built, each chain is
# stitched again with the flops of one leaf next to each other. The leaves
# follow the same bands as before, by their middle, so links stay short.
source $::env(FLOW_DIR)/scripts/scan_cells.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {int($::env(SCAN_BAND_HEIGHT) * $dbu)}]

proc leaf_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Flops grouped by leaf, each group at its middle
proc leaf_groups { entries } {
  set members [dict create]
  foreach entry $entries {
    dict lappend members [leaf_of [lindex $entry 0]] $entry
  }
  set groups {}
  dict for {leaf list} $members {
    set sum_x 0
    set sum_y 0
    foreach entry $list {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    lappend groups [list $list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}] \
      [lindex $list 0 3]]
  }
  return $groups
}

proc leaf_order { entries band } {
  set groups  [leaf_groups $entries]
  set rising  [lsearch -all -inline -index 3 $groups rising]
  set falling [lsearch -all -inline -index 3 $groups falling]
  set xs [lmap group $rising { lindex $group 1 }]
  set split [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach group $rising {
    if { [lindex $group 1] < $split } {
      lappend west $group
    } else {
      lappend east $group
    }
  }
  set order {}
  set group_band [expr {4 * $band}]
  foreach group [concat [banded $west $group_band 1] [banded $east $group_band 0] [banded $falling $group_band 0]] {
    lappend order {*}[banded [lindex $group 0] $band 1]
  }
  return [synchronizer_last $order]
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------

# The port's own buffer, where the flow put one, stays in front of the chain.
proc port_side { bterm direction } {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match {BUF*} [[$inst getMaster] getName]] } {
      foreach pin [$inst getITerms] {
        if { $direction eq "in" && [$pin isOutputSignal] } {
          return [$pin getNet]
        }
        if { $direction eq "out" && [$pin isInputSignal] } {
          return $pin
        }
      }
    }
  }
  return [expr {$direction eq "in" ? $net : $bterm}]
}

set domains [scan_domains $block]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock in_name out_name
  if { ![dict exists $domains $clock] } {
    utl::error FLW 922 "Scan restitch: no scan flops clocked from $clock"
  }
  set chain [leaf_order [dict get $domains $clock] $band]

  set net  [port_side [$block findBTerm $in_name] in]
  set tail [port_side [$block findBTerm $out_name] out]
  set hops 0
  set previous ""
  foreach entry $chain {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if { $previous ne "" && [leaf_of $inst] ne [leaf_of $previous] } {
      incr hops
    }
    set previous $inst
  }
  $tail disconnect
  $tail connect $net
  puts "Scan restitch: chain $in_name to $out_name, [llength $chain] flops on $clock, $hops hops between leaves"
}

# Buffers that fed only a scan input before are left without a load, and
# so may the buffers in front of them.
set removed 0
while { 1 } {
  set idle {}
  foreach inst [$block getInsts] {
    if { ![string match {BUF*} [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 \
             && [llength [$net getBTerms]] == 0 } {
        lappend idle $inst
      }
    }
  }
  if { ![llength $idle] } {
    break
  }
  foreach inst $idle {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Scan restitch: $removed buffers without a load removed"
