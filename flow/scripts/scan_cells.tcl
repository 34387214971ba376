# ============================================================================
# scan_cells.tcl : plain flop to scan twin mapping
# ============================================================================

# DFFHQNx1 becomes SDFHx1, DFFLQNx2 becomes SDFLx2. Both keep QN, so a
# chain stitched from QN to SI inverts the data at every stage.
proc scan_twin { master_name } {
  if { [regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    return "SDF${edge}x${drive}${suffix}"
  }
  return ""
}

proc is_scan_flop { master_name } {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7} $master_name]
}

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

# Scan flops by the clock port that reaches them, each with its place and
# active edge
proc scan_domains { block } {
  set domains [dict create]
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
  return $domains
}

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

# A synchronizer's first stage may go metastable, so it never ends a chain.
# Nor does a spare flop, which hangs on whichever leaf has room and may lie
# far from the scan output: one that ended the pt_clk chain missed the
# output's budget by 185 ps at SS (run r31).
proc synchronizer_last { order } {
  set last [expr {[llength $order] - 1}]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    set name [[lindex $order $index 0] getName]
    if { ![string match *stage1_q* $name] && ![string match spare_* $name] } {
      break
    }
  }
  if { $index >= 0 && $index != $last } {
    set order [lreplace [linsert $order [expr {$last + 1}] [lindex $order $index]] $index $index]
  }
  # Nor does a spare flop begin a chain, since the scan input's budget counts
  # from the mean arrival: a spare flop on a spare leaf fed through repeaters
  # began the core_clk chain 64.8 ps after the mean at SS, against the
  # port skew of 62.5 ps that sign-off allows (run r31).
  set last [expr {[llength $order] - 1}]
  for { set index 0 } { $index < $last } { incr index } {
    if { ![string match spare_* [[lindex $order $index 0] getName]] } {
      break
    }
  }
  if { $index > 0 && $index < $last } {
    set order [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
  }
  return $order
}
