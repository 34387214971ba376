# ============================================================================
# scan_stitch.tcl : scan chains by clock domain, ordered by location
# ============================================================================

source $::env(FLOW_DIR)/scripts/scan_cells.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {int($::env(SCAN_BAND_HEIGHT) * $dbu)}]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Walk back from the clock pin through buffers, inverters and clock gates
# to the clock port.
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create]
set orphans {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![is_scan_flop $name] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set edge [expr {[string match SDFL* $name] ? "falling" : "rising"}]
  dict lappend domains $port [list $inst $x $y $edge]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# A chain leaves and returns on the north edge: down the west half of its
# flops in bands from north to south, then up the east half. Each band is
# walked in the other direction from the one before, so that links stay
# short.
proc banded { entries band downward } {
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if { $downward } {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if { !$eastward } {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc chain_order { entries band } {
  set rising  [lsearch -all -inline -index 3 $entries rising]
  set falling [lsearch -all -inline -index 3 $entries falling]
  set xs {}
  foreach entry $rising {
    lappend xs [lindex $entry 1]
  }
  set split [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach entry $rising {
    if { [lindex $entry 1] < $split } {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }

  # Falling-edge flops go last, where no lock-up latch is needed.
  set order [concat [banded $west $band 1] [banded $east $band 0] [banded $falling $band 0]]

  # A synchronizer's first stage may go metastable, so it never ends a chain.
  set last [expr {[llength $order] - 1}]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    if { ![string match *stage1_q* [[lindex $order $index 0] getName]] } {
      break
    }
  }
  if { $index >= 0 && $index != $last } {
    set order [lreplace [linsert $order [expr {$last + 1}] [lindex $order $index]] $index $index]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The RTL ties each scan output low. The port leaves that net, and the net
# and its tie cell go if nothing else reads them.
proc free_port { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return
  }
  $bterm disconnect
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    set connections 0
    foreach iterm [$driver getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        incr connections
      }
    }
    if { $connections == 1 } {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock in_name out_name
  if { ![dict exists $domains $clock] } {
    utl::error FLW 920 "Scan stitch: no scan flops clocked from $clock"
  }
  set chain [chain_order [dict get $domains $clock] $band]
  dict unset domains $clock

  set scan_in  [$block findBTerm $in_name]
  set scan_out [$block findBTerm $out_name]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${in_name}_net"]
    $scan_in connect $net
  }
  foreach entry $chain {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  free_port $scan_out
  $scan_out connect $net
  puts "Scan stitch: chain $in_name to $out_name, [llength $chain] flops on $clock"
}

dict for {clock entries} $domains {
  utl::error FLW 921 "Scan stitch: [llength $entries] scan flops clocked from '$clock' are on no chain"
}
