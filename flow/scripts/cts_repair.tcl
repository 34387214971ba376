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

  # CTS_SRAM_UP more levels of the tree above that, so that the SRAM is
  # clocked that many buffer stages earlier.
  set up [expr {[info exists ::env(CTS_SRAM_UP)] ? $::env(CTS_SRAM_UP) : 0}]
  for { set level 0 } { $level < $up } { incr level } {
    set above [driver_of $parent]
    if { $above eq "" || ![string match {BUF*} [[[$above getInst] getMaster] getName]] } {
      break
    }
    set parent [[[$above getInst] findITerm A] getNet]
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
# Port budgets from the built tree
# ----------------------------------------------------------------------------

# The SDC counts port delays from the mean arrival at the registers, which
# it can only find once the tree stands. It is read again after each change
# of the tree below.
proc read_level_sdc { } {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
read_level_sdc

proc new_clock_buffer { master name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  return [list $buffer $net]
}

proc buffer_input { buffer } {
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

# ----------------------------------------------------------------------------
# Root chains
# ----------------------------------------------------------------------------

# The tree builder can leave a chain of single buffers at a root, each
# driving only the next. Below the first buffer the chain adds delay to
# every sink alike and balances nothing, so it is taken out, and the first
# buffer takes the size of the last.
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc single_load { net } {
  set loads [clock_sinks $net]
  if { [llength $loads] != 1 } {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if { ![string match {BUF*} [[$inst getMaster] getName]] } {
    return ""
  }
  return $inst
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return ""
}

if { [info exists ::env(CTS_TRIM_ROOTS)] } {
  foreach clock $::env(CTS_TRIM_ROOTS) {
    set first [single_load [[$block findBTerm $clock] getNet]]
    if { $first eq "" } {
      continue
    }
    set first_net [output_net $first]
    set before [mean_clock_arrival $clock slow]
    set removed 0
    while { [set next [single_load $first_net]] ne "" } {
      set next_net [output_net $next]
      foreach iterm [clock_sinks $next_net] {
        $iterm connect $first_net
      }

      # The first buffer takes over the load, so it takes the size that
      # drove it.
      $first swapMaster [$next getMaster]
      odb::dbInst_destroy $next
      odb::dbNet_destroy $next_net
      incr removed
    }
    read_level_sdc
    puts [format "Root chain: %d buffers taken out behind %s on %s, mean arrival at SS %.1f ps, was %.1f ps" \
      $removed [$first getName] $clock [mean_clock_arrival $clock slow] $before]
  }
}

# ----------------------------------------------------------------------------
# Related clocks balanced by structure
# ----------------------------------------------------------------------------

# Where two clocks are timed as synchronous, the smaller tree gets a trunk
# at its root until its mean register arrival meets the other's at both
# corners of the session. The trunk mixes two kinds of stage: a buffer
# beside the next one, whose delay is mostly the cell's, and a buffer a
# long wire away from it, whose delay is partly the wire's and so shrinks
# less from SS to FF. The mix follows the other tree's spread over the
# corners, which a chain of one kind matches at one corner only.
proc mean_arrival_ps { clock corner } {
  return [expr {[mean_clock_arrival $clock $corner]}]
}

proc trunk_stage { early_clock index far } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $early_clock] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set next [[lindex $loads 0] getInst]
  lassign [$next getLocation] x y
  if { $far } {
    set step [expr {int($::env(CTS_BALANCE_FAR) * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    if { $x + $step < [$core xMax] - $step } {
      set x [expr {$x + $step}]
    } else {
      set x [expr {$x - $step}]
    }
  }
  set master [[ord::get_db] findMaster $::env(CTS_BALANCE_CELL)]
  lassign [new_clock_buffer $master ${early_clock}_trunk_$index $x $y] buffer net
  foreach iterm $loads {
    $iterm connect $net
  }
  [buffer_input $buffer] connect $port_net
  return $buffer
}

proc remove_trunk_stage { early_clock buffer } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $early_clock] getNet]
  set net ""
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc mean_arrivals { clock corners } {
  set found {}
  foreach corner $corners {
    lappend found [mean_arrival_ps $clock $corner]
  }
  return $found
}

if { [info exists ::env(CTS_BALANCE_CLOCKS)] } {
  set corners {slow fast}
  foreach pair $::env(CTS_BALANCE_CLOCKS) {
    lassign [split $pair :] early_clock late_clock
    lassign [mean_arrivals $late_clock $corners] target_slow target_fast
    set ratio [expr {$target_fast / $target_slow}]
    set kinds {}
    for { set stages 0 } { $stages < 64 } { incr stages } {
      lassign [mean_arrivals $early_clock $corners] now_slow now_fast
      if { $now_slow > $target_slow - $::env(CTS_BALANCE_TOLERANCE) } {
        break
      }

      # Each kind of stage is tried. The one that stays keeps the gap
      # left at FF closest to the share of the SS gap that the other tree
      # has at FF, and an overshoot counts four times.
      set best ""
      foreach far {0 1} {
        set buffer [trunk_stage $early_clock $stages $far]
        estimate_parasitics -placement
        lassign [mean_arrivals $early_clock $corners] trial_slow trial_fast
        remove_trunk_stage $early_clock $buffer
        set gap_slow [expr {$target_slow - $trial_slow}]
        set gap_fast [expr {$target_fast - $trial_fast}]
        set score [expr {abs($gap_fast - $ratio * $gap_slow) \
          + ($gap_slow < 0 ? 4 * abs($gap_slow) : 0) + ($gap_fast < 0 ? 4 * abs($gap_fast) : 0)}]
        if { $best eq "" || $score < $best_score } {
          set best $far
          set best_score $score
        }
      }
      trunk_stage $early_clock $stages $best
      lappend kinds [expr {$best ? "far" : "near"}]
      estimate_parasitics -placement
    }
    lassign [mean_arrivals $early_clock $corners] now_slow now_fast
    puts [format "Clock balance: %s at %.1f / %.1f ps (slow / fast) after %d stages (%s), %s at %.1f / %.1f ps" \
      $early_clock $now_slow $now_fast $stages [join $kinds " "] $late_clock $target_slow $target_fast]
  }
  global_connect
  read_level_sdc
}

# ----------------------------------------------------------------------------
# Pass-through clock from the pin
# ----------------------------------------------------------------------------

# The tree builder drives the west strip's registers from the middle of the
# die, 200 um east of them, so their clock arrives as late as the east
# strip's. The tree is built again here: a root beside the pin, a short tree
# over each strip's registers, and a trunk of repeaters out to the east
# strip. The west strip, which captures the inputs, is clocked ahead of the
# east strip, which drives the outputs, by a gap of CTS_STRIP_GAP at SS set
# with near stages on the west branch. The few registers between the
# strips are clocked midway, at the mean, and so give the port budgets
# their reference. Both strips stay within the port skew that sign-off
# allows about the mean.
proc location_of { iterm } {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# A tree of buffers over the given load pins, each buffer at the middle of
# its loads: groups of at most CTS_STRIP_LEAF registers under a leaf, and
# CTS_STRIP_FANOUT branches under each buffer above. Returns the input pin
# of its root.
proc build_branch { label loads } {
  if { [llength $loads] > $::env(CTS_STRIP_LEAF) } {
    set xs [lmap iterm $loads { lindex [location_of $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [location_of $iterm] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list compare_along $axis] $loads]
    set size [expr {int(ceil([llength $sorted] / double($::env(CTS_STRIP_FANOUT))))}]
    set children {}
    set index 0
    for { set start 0 } { $start < [llength $sorted] } { incr start $size } {
      lappend children [build_branch ${label}_$index [lrange $sorted $start [expr {$start + $size - 1}]]]
      incr index
    }
    set loads $children
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [location_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set master [[ord::get_db] findMaster $::env(CTS_STRIP_CELL)]
  lassign [new_clock_buffer $master $label [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] buffer net
  foreach iterm $loads {
    $iterm connect $net
  }
  return [buffer_input $buffer]
}

proc compare_along { axis first second } {
  set a [lindex [location_of $first] $axis]
  set b [lindex [location_of $second] $axis]
  return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

# Buffers from one point to another, at most CTS_STRIP_REPEAT apart;
# returns the input pins of the first and the output net of the last.
proc build_trunk { label from to } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
  set count [expr {max(1, int(ceil($length / $::env(CTS_STRIP_REPEAT))))}]
  set master [[ord::get_db] findMaster $::env(CTS_STRIP_CELL)]
  set first ""
  set previous ""
  for { set index 1 } { $index <= $count } { incr index } {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count + 1)}]
    lassign [new_clock_buffer $master ${label}_$index $x $y] buffer net
    if { $previous eq "" } {
      set first [buffer_input $buffer]
    } else {
      [buffer_input $buffer] connect $previous
    }
    set previous $net
  }
  return [list $first $previous]
}

proc strip_arrival { pins clock corner } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if { $at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2 } {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if { !$count } {
    utl::error FLW 933 "Strip clock: no arrival of $clock at $corner"
  }
  return [expr {$sum / $count}]
}

if { [info exists ::env(CTS_STRIP_CLOCK)] && $::env(CTS_STRIP_CLOCK) ne "" } {
  set clock $::env(CTS_STRIP_CLOCK)
  set port_net [[$block findBTerm $clock] getNet]

  # The tree builder's cells of this clock all go, and its registers are
  # taken over by the new tree.
  set sinks {}
  set cells {}
  set pending [list $port_net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [clock_sinks $net] {
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
        lappend cells $inst
        foreach pin [$inst getITerms] {
          if { [$pin isOutputSignal] } {
            lappend pending [$pin getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        set net [$pin getNet]
        foreach load [clock_sinks $net] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  set leaves $sinks
  set others $cells

  # Registers outside both strips, such as the reset synchronizer, form a
  # branch of their own, clocked midway between the strips.
  set die [$block getDieArea]
  set west_edge [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 4}]
  set east_edge [expr {[$die xMax] - ([$die xMax] - [$die xMin]) / 4}]
  set west {}
  set east {}
  set inner {}
  foreach iterm $leaves {
    set x [lindex [location_of $iterm] 0]
    if { $x < $west_edge } {
      lappend west $iterm
    } elseif { $x > $east_edge } {
      lappend east $iterm
    } else {
      lappend inner $iterm
    }
  }
  puts "Strip clock: $clock has [llength $west] west and [llength $east] east registers, [llength $others] tree cells replaced"
  if { ![llength $west] || ![llength $east] } {
    utl::error FLW 934 "Strip clock: $clock lacks registers in one of its strips"
  }
  set west_root [build_branch ${clock}_west $west]
  set east_root [build_branch ${clock}_east $east]
  set inner_root ""
  if { [llength $inner] } {
    set inner_root [build_branch ${clock}_inner $inner]
  }

  set master [[ord::get_db] findMaster $::env(CTS_STRIP_CELL)]
  set pin_box [[$block findBTerm $clock] getBBox]
  lassign [new_clock_buffer $master ${clock}_root [$pin_box xMax] [$pin_box yMin]] root root_net
  [buffer_input $root] connect $port_net
  lassign [build_trunk ${clock}_trunk [location_of [buffer_input $root]] [location_of $east_root]] trunk_in trunk_out
  $trunk_in connect $root_net
  $east_root connect $trunk_out
  $west_root connect $root_net
  if { $inner_root ne "" } {
    $inner_root connect $root_net
  }
  estimate_parasitics -placement

  # Registers of each strip, for their mean arrivals
  set west_pins {}
  set east_pins {}
  set inner_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lassign [location_of [$block findITerm [get_full_name $pin]]] x y
    if { $x < $west_edge } {
      lappend west_pins $pin
    } elseif { $x > $east_edge } {
      lappend east_pins $pin
    } else {
      lappend inner_pins $pin
    }
  }

  # Near stages on the west branch until the gap at SS is within a stage
  # of its aim
  set stages 0
  while { $stages < 16 } {
    set gap [expr {[strip_arrival $east_pins $clock slow] - [strip_arrival $west_pins $clock slow]}]
    if { $gap <= $::env(CTS_STRIP_GAP) } {
      break
    }
    lassign [location_of $west_root] x y
    lassign [new_clock_buffer $master ${clock}_west_stage_$stages $x $y] stage stage_net
    $west_root connect $stage_net
    [buffer_input $stage] connect $root_net
    set west_root [buffer_input $stage]
    estimate_parasitics -placement
    incr stages
  }

  # Near stages on the inner branch until it sits midway between the strips
  set inner_stages 0
  while { $inner_root ne "" && $inner_stages < 16 } {
    set midway [expr {([strip_arrival $east_pins $clock slow] + [strip_arrival $west_pins $clock slow]) / 2}]
    if { [strip_arrival $inner_pins $clock slow] >= $midway - $::env(CTS_BALANCE_TOLERANCE) } {
      break
    }
    lassign [location_of $inner_root] x y
    lassign [new_clock_buffer $master ${clock}_inner_stage_$inner_stages $x $y] stage stage_net
    $inner_root connect $stage_net
    [buffer_input $stage] connect $root_net
    set inner_root [buffer_input $stage]
    estimate_parasitics -placement
    incr inner_stages
  }
  foreach corner {slow fast} {
    set inner_arrival [expr {[llength $inner_pins] ? [strip_arrival $inner_pins $clock $corner] : 0.0}]
    puts [format "Strip clock: %s west %.1f ps, inner %.1f ps, east %.1f ps at %s after %d west and %d inner stages" \
      $clock [strip_arrival $west_pins $clock $corner] $inner_arrival [strip_arrival $east_pins $clock $corner] \
      $corner $stages $inner_stages]
  }
  global_connect
  read_level_sdc
}

# ----------------------------------------------------------------------------
# Spare flops onto the tree, then scan chains by leaf
# ----------------------------------------------------------------------------

if { [info exists ::env(SPARE_PLAN)] } {
  source $::env(FLOW_DIR)/scripts/spare_flops.tcl
}

if { [info exists ::env(SCAN_CHAINS)] } {
  source $::env(FLOW_DIR)/scripts/scan_restitch.tcl
  estimate_parasitics -placement
}
if { [info exists ::env(SPARE_PLAN)] } {
  keep_spare_flops
}

# ----------------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------------

repair_timing_helper -setup

# Delay cells serve hold alone. Setup repair would use them as slow buffers.
# Hold buffers may not take a path below the setup floor. One at the root
# of the write buffer's output enable took 62 ps from an input path, which
# sign-off then read at +47.8 ps (run r28). Endpoints left short of hold
# get their delay cells from the routed ECO, in front of the register.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold -setup_margin $::env(HOLD_SETUP_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)

# Spare groups for repair buffers placed beyond reach
if { [info exists ::env(SPARE_PLAN)] } {
  set ::spare_tree_built 1
  source $::env(FLOW_DIR)/scripts/spares.tcl
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
