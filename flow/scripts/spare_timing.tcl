# ============================================================================
# spare_timing.tcl : delays of changes built from spare groups
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SPARE_TIMING_DB)
read_sdc $::env(SPARE_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(SPARE_TIMING_OUT) w]

proc say { text } {
  puts $::out $text
  puts $text
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc setup_slack { pin_name } {
  set slack [get_property [get_pins $pin_name] slack_max]
  if { $slack eq "" || abs($slack) > 1e20 } {
    error "no setup slack at $pin_name"
  }
  return $slack
}

# Delay of the latest path into a pin, in ps
proc arrival { pin_name } {
  set paths [find_timing_paths -to [get_pins $pin_name] -path_delay max -group_path_count 1]
  if { ![llength $paths] } {
    error "no path to $pin_name"
  }
  return [sta::time_sta_ui [[[lindex $paths 0] path] arrival]]
}

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# ----------------------------------------------------------------------------
# Spare groups and tiles
# ----------------------------------------------------------------------------

# The session saves nothing, so the spares may lose their dont_touch.
set group_insts [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_g(\d+)_(\S+)$} [$inst getName] - number cell] } {
    dict set group_insts [scan $number %d] $cell $inst
    $inst setDoNotTouch 0
  }
}
if { ![dict size $group_insts] } {
  error "no spare group in [$block getName]"
}
set group_place [dict create]
dict for {number cells} $group_insts {
  set sum_x 0.0
  set sum_y 0.0
  dict for {cell inst} $cells {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set group_place $number [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}]]
}

# A tile is nine groups within 8 um of each other, as the plan builds them.
set tile_groups {}
dict for {number place} $group_place {
  set near {}
  dict for {other other_place} $group_place {
    if { [distance $place $other_place] <= 8.0 } {
      lappend near $other
    }
  }
  if { [llength $near] >= 9 } {
    lappend tile_groups $number
  }
}

set tie_of [dict create]
dict for {number cells} $group_insts {
  set low [$block findNet [format "spare_g%03d_low" $number]]
  $low setDoNotTouch 0
  dict set tie_of $number $low
}

proc spare { number cell } {
  return [dict get $::group_insts $number $cell]
}

# Join a spare's input pin to a net, off its tie net
proc join_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set new_nets 0
proc new_net { } {
  set net [odb::dbNet_create $::block [format "spare_timing_net%d" $::new_nets]]
  incr ::new_nets
  return $net
}

proc output_net { inst pin } {
  set net [new_net]
  [$inst findITerm $pin] connect $net
  return $net
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# One gate of a group in front of a register
# ----------------------------------------------------------------------------

# A qualifier at distance d puts a group's NAND2 and INV between an
# endpoint's net and its register: the net runs d to the group and the
# change runs d back. Each sampled register takes a group within 3 um of
# the distance asked for.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match spare_* $name] || ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set d [$inst findITerm D]
  set net [$d getNet]
  if { $net eq "NULL" || [$net getName] in {VDD VSS} } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  lappend registers [list $inst $net [centre $inst]]
}

# Registers whose paths keep the floor with the change: the slack that
# they need is the floor and the most that the change added. Kept is the
# share of the sampled registers whose own path kept the floor.
set floor $::env(SPARE_TIMING_FLOOR)
set slacks {}
foreach entry $registers {
  lappend slacks [setup_slack [[lindex $entry 0] getName]/D]
}

say "qualifier (NAND2xp5 and INVx1) between a register's D net and its D pin, at SS"
say [format "  %-10s  %9s  %13s  %13s  %13s  %13s  %9s  %9s" "distance" "registers" "added, least" "added, median" \
  "added, most" "slack needed" "share" "kept"]
foreach target {0 8 16 24 32} {

  # Each group serves up to three registers of a round, one with each of
  # its NAND2 and INV pairs.
  set used [dict create]
  set edits {}
  set step [expr {max(1, [llength $registers] / 1000)}]
  for { set i 0 } { $i < [llength $registers] && [llength $edits] < 150 } { incr i $step } {
    lassign [lindex $registers $i] register net place
    if { [dict exists $used net:[$net getName]] } {
      continue
    }
    set best ""
    set best_error 3.0
    dict for {number group} $group_place {
      if { ([dict exists $used $number] && [dict get $used $number] >= 3) || $number in $::tile_groups } {
        continue
      }
      set error [expr {abs([distance $place $group] - $target)}]
      if { $error < $best_error } {
        set best $number
        set best_error $error
      }
    }
    if { $best eq "" } {
      continue
    }
    set pair [expr {[dict exists $used $best] ? [dict get $used $best] : 0}]
    dict set used $best [expr {$pair + 1}]
    dict set used net:[$net getName] 1
    lappend edits [list $register $net $best $pair [setup_slack [$register getName]/D]]
  }

  foreach edit $edits {
    lassign $edit register net number pair before
    set nand [spare $number nand$pair]
    set inv  [spare $number inv$pair]
    join_pin $nand A $net
    join_pin $nand B $net
    set middle [output_net $nand Y]
    join_pin $inv A $middle
    set qualified [output_net $inv Y]
    join_pin $register D $qualified
  }
  estimate_parasitics -placement

  set added {}
  set kept 0
  set most ""
  set most_added -1e30
  foreach edit $edits {
    lassign $edit register net number pair before
    set after [setup_slack [$register getName]/D]
    set delay [expr {$before - $after}]
    lappend added $delay
    if { $after >= $floor } {
      incr kept
    }
    if { $delay > $most_added } {
      set most_added $delay
      set most [list [$register getName] $number $before]
    }
  }
  if { $most ne "" } {
    lassign $most most_name most_group most_before
    puts [format "Spare timing: at %d um most added at %s (group %d, %.1f ps before)" $target $most_name $most_group $most_before]
    report_checks -to [get_pins $most_name/D] -fields {slew cap fanout} -digits 1
  }
  if { [llength $added] } {
    set sorted [lsort -real $added]
    set needed [expr {$floor + [lindex $sorted end]}]
    set enough 0
    foreach slack $slacks {
      if { $slack >= $needed } {
        incr enough
      }
    }
    say [format "  %7d um  %9d  %10.1f ps  %10.1f ps  %10.1f ps  %10.1f ps  %8.1f%%  %8.1f%%" $target [llength $added] \
      [lindex $sorted 0] [median $added] [lindex $sorted end] $needed [expr {100.0 * $enough / [llength $slacks]}] \
      [expr {100.0 * $kept / [llength $added]}]]
  }

  # Back to the tie nets
  foreach edit $edits {
    lassign $edit register net number pair before
    set low [dict get $tie_of $number]
    foreach {cell pin} [list nand$pair A nand$pair B inv$pair A] {
      join_pin [spare $number $cell] $pin $low
    }
    set qualified [[$register findITerm D] getNet]
    set middle [[[spare $number nand$pair] findITerm Y] getNet]
    join_pin $register D $net
    foreach {cell pin} [list nand$pair Y inv$pair Y] {
      [[spare $number $cell] findITerm $pin] disconnect
    }
    odb::dbNet_destroy $qualified
    odb::dbNet_destroy $middle
  }
}

# ----------------------------------------------------------------------------
# Counter in a tile
# ----------------------------------------------------------------------------

# The counter's longest path runs from a bit through the four levels of
# its prefix AND, the saturation gate on the registered enable, the
# BUFx4f that spreads the gated enable to the 16 bits, the bit's toggle
# gate, its XOR and the reset NOR into its flop. Each stage drives as many
# inputs as in the counter, from the tile's spare gates, and the side
# inputs come from the tile's other flops. All flops are clocked from the
# nearest leaf of the register tree's clock.
if { ![llength $tile_groups] } {
  error "no tile of nine groups in [$block getName]"
}
set tile [lrange [lsort -integer $tile_groups] 0 8]
set tile_place [dict get $group_place [lindex $tile 0]]
set clock_net ""
set clock_distance 1e30
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set d [distance [centre $inst] $tile_place]
  if { $d < $clock_distance } {
    set clock_distance $d
    set clock_net [[$inst findITerm CLK] getNet]
  }
}

set free [dict create]
foreach number $tile {
  dict for {cell inst} [dict get $group_insts $number] {
    if { [string match BUFx4f* [[$inst getMaster] getName]] } {
      dict lappend free buf4 $inst
    } elseif { $cell ne "tie" } {
      dict lappend free [string trimright $cell 0123456789] $inst
    }
  }
}
proc take { class } {
  set cells [dict get $::free $class]
  if { ![llength $cells] } {
    error "the tile has no free $class"
  }
  dict set ::free $class [lrange $cells 1 end]
  return [lindex $cells 0]
}

set flops {}
foreach number $tile {
  foreach cell {flop0 flop1} {
    set flop [spare $number $cell]
    join_pin $flop CLK $clock_net
    lappend flops $flop
  }
}
dict set free flop {}
set launch  [lindex $flops 0]
set capture [lindex $flops end]
set sides {}
foreach flop [lrange $flops 1 end-1] {
  lappend sides [output_net $flop QN]
}
foreach flop [lrange $flops 1 end-1] side $sides {
  join_pin $flop D $side
}
set side_index 0
proc side_net { } {
  set net [lindex $::sides [expr {$::side_index % [llength $::sides]}]]
  incr ::side_index
  return $net
}

# stage class, inputs that its output drives
set stages {
  {nor  2}
  {nand 4}
  {nor  8}
  {nand 2}
  {nor  1}
  {buf4 16}
  {nand 1}
  {xor  1}
  {nor  1}
}
set carry [output_net $launch QN]
join_pin $launch D $carry
join_pin [take xor] A $carry
foreach stage $stages {
  lassign $stage class fanout
  set gate [take $class]
  join_pin $gate A $carry
  if { $class ne "buf4" } {
    join_pin $gate B [side_net]
  }
  set carry [output_net $gate Y]
  for { set load 1 } { $load < $fanout } { incr load } {
    set sink [take aoi]
    join_pin $sink [lindex {A1 A2 B B1 B2} 0] $carry
  }
}
join_pin $capture D $carry
estimate_parasitics -placement

set slack [setup_slack [$capture getName]/D]
report_checks -to [get_pins [$capture getName]/D] -fields {slew cap fanout} -digits 1
say ""
say [format "counter path of %d stages in a tile from %s to %s, clock from %s" \
  [llength $stages] [$launch getName] [$capture getName] [$clock_net getName]]
say [format "  arrival at D %.1f ps, setup slack %.1f ps at SS" [arrival [$capture getName]/D] $slack]

# ----------------------------------------------------------------------------
# Counter enable across the level
# ----------------------------------------------------------------------------

# The counter's enable is registered in the tile. It comes from a register
# of the level through the BUFx4f of the groups on its way, one hop at most
# 36 um (a diagonal of the grid) where logic lies, and the register of the
# tile's clock farthest from the tile is taken.
set enable_flop [lindex $flops 1]
proc clock_of { pin_name } {
  return [lsort [lmap clock [get_property [get_pins $pin_name] clocks] { get_property $clock full_name }]]
}
set tile_clock [clock_of [$enable_flop getName]/CLK]
set far ""
set far_distance -1
foreach entry $registers {
  lassign $entry register net place
  set d [distance $place $tile_place]
  if { $d <= $far_distance || [clock_of [$register getName]/CLK] ne $tile_clock } {
    continue
  }
  if { $d > $far_distance } {
    set far $register
    set far_distance $d
  }
}
set hop_net ""
foreach iterm [$far getITerms] {
  if { [[$iterm getMTerm] getName] eq "QN" } {
    set hop_net [$iterm getNet]
  }
}
set here [centre $far]
set hop 36.0
set hops 0
set used_groups $tile
set longest 0.0
while { [distance $here $tile_place] > $hop } {
  set best ""
  set best_left [distance $here $tile_place]
  dict for {number place} $group_place {
    if { $number in $used_groups || [distance $here $place] > $hop } {
      continue
    }
    set left [distance $place $tile_place]
    if { $left < $best_left } {
      set best $number
      set best_left $left
    }
  }
  # Over a macro, such as a slice at the top, the hop goes on to the
  # nearest group beyond it.
  if { $best eq "" } {
    set best_hop 1e30
    dict for {number place} $group_place {
      if { $number in $used_groups || [distance $place $tile_place] >= [distance $here $tile_place] } {
        continue
      }
      if { [distance $here $place] < $best_hop } {
        set best $number
        set best_hop [distance $here $place]
      }
    }
  }
  if { $best eq "" } {
    error "no group between [format {%.1f %.1f} {*}$here] and the tile"
  }
  set longest [expr {max($longest, [distance $here [dict get $group_place $best]])}]
  lappend used_groups $best
  set buffer [spare $best buf2]
  join_pin $buffer A $hop_net
  set hop_net [output_net $buffer Y]
  set here [dict get $group_place $best]
  incr hops
}
join_pin $enable_flop D $hop_net
estimate_parasitics -placement

say ""
say [format "counter enable from %s, %.1f um from the tile, over %d BUFx4f hops of at most %.1f um" \
  [$far getName] $far_distance $hops [expr {max($longest, [distance $here $tile_place])}]]
say [format "  arrival at D %.1f ps, setup slack %.1f ps at SS" [arrival [$enable_flop getName]/D] \
  [setup_slack [$enable_flop getName]/D]]
close $out
