# ============================================================================
# scan_stitch.tcl : scan chains by clock domain, ordered by location
# ============================================================================

source $::env(FLOW_DIR)/scripts/scan_cells.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {int($::env(SCAN_BAND_HEIGHT) * $dbu)}]

set domains [scan_domains $block]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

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
  return [synchronizer_last [concat [banded $west $band 1] [banded $east $band 0] [banded $falling $band 0]]]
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
