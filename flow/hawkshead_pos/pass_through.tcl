# ============================================================================
# pass_through.tcl : pass-through registers and channel repeaters
# ============================================================================

# Bit i of the pass-through bus runs straight east on M6 over the slices,
# at the height of its pins: first stage in the west strip, a repeater in
# each channel, second stage in the east strip. All are fixed here, and the
# repeaters are kept from repair, so the bus keeps this shape.

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set strip  [expr {int($::env(SIDE_STRIP) * $dbu)}]
set master [$db findMaster $::env(PASS_REPEATER_CELL)]

# ----------------------------------------------------------------------------
# Columns: west strip, three channels, east strip
# ----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pos_slice" } {
    lappend slices [list $inst [[$inst getBBox] xMin]]
  }
}
set slices [lsort -integer -index 1 $slices]
set row_box [[lindex $slices 0 0] getBBox]
set columns [list [list [$core xMin] [expr {[$core xMin] + $strip}]]]
for { set index 1 } { $index < [llength $slices] } { incr index } {
  set west [[lindex $slices [expr {$index - 1}] 0] getBBox]
  set east [[lindex $slices $index 0] getBBox]
  lappend columns [list [$west xMax] [$east xMin]]
}
lappend columns [list [expr {[$core xMax] - $strip}] [$core xMax]]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

proc row_at { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax] } {
      return $row
    }
  }
  return ""
}

# Sites taken in the columns by taps and end caps, by row
set taken [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach column $columns {
    lassign $column x1 x2
    if { [$box xMax] > $x1 && [$box xMin] < $x2 } {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Fix an instance on the free site nearest the middle of a column at
# height y, and return its location.
proc fix_in_column { inst column y } {
  upvar taken taken
  lassign $column x1 x2
  set centre [expr {($x1 + $x2) / 2}]
  set row [row_at $centre $y]
  if { $row eq "" } {
    utl::error FLW 941 "Pass-through: no row at [$inst getName]"
  }
  set row_x [[$row getBBox] xMin]
  set row_y [[$row getBBox] yMin]
  set site  [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set base  [expr {$row_x + (($centre - $width / 2 - $row_x) / $site) * $site}]
  for { set step 0 } { $step < 200 } { incr step } {
    set x [expr {$base + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
    if { $x < $x1 || $x + $width > $x2 } {
      continue
    }
    set free 1
    if { [dict exists $taken $row_y] } {
      foreach span [dict get $taken $row_y] {
        if { $x < [lindex $span 1] && [lindex $span 0] < $x + $width } {
          set free 0
          break
        }
      }
    }
    if { $free } {
      dict lappend taken $row_y [list $x [expr {$x + $width}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 942 "Pass-through: no free site for [$inst getName]"
}

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------

# Instance names keep the bus index in escaped brackets, as west_q\[7\].
proc bits_of { pattern } {
  set bits [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] &&
         [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index] } {
      dict set bits $index $inst
    }
  }
  return $bits
}

set first  [bits_of $::env(PASS_WEST_CELLS)]
set second [bits_of $::env(PASS_EAST_CELLS)]
set width  [dict size $first]
if { $width == 0 || [dict size $second] != $width } {
  utl::error FLW 940 "Pass-through: [dict size $first] first-stage and [dict size $second]\
    second-stage flops"
}
set pitch [expr {double([$row_box dy]) / $width}]

# ----------------------------------------------------------------------------
# Place and insert
# ----------------------------------------------------------------------------

set repeaters 0
dict for {index flop} $first {
  set y [expr {int([$row_box yMin] + ($index + 0.5) * $pitch)}]
  fix_in_column $flop [lindex $columns 0] $y
  fix_in_column [dict get $second $index] [lindex $columns end] $y

  # The repeater chain drives the old net, which keeps its loads.
  set net [[$flop findITerm QN] getNet]
  set segment [odb::dbNet_create $block "pass_hop_${index}_0"]
  [$flop findITerm QN] disconnect
  [$flop findITerm QN] connect $segment
  set channels [lrange $columns 1 end-1]
  set channel_index 0
  foreach channel $channels {
    set repeater [odb::dbInst_create $block $master "pass_repeat_${index}_$channel_index"]
    fix_in_column $repeater $channel $y
    [$repeater findITerm A] connect $segment
    incr channel_index
    if { $channel_index < [llength $channels] } {
      set segment [odb::dbNet_create $block "pass_hop_${index}_$channel_index"]
      [$repeater findITerm Y] connect $segment
    } else {
      [$repeater findITerm Y] connect $net
    }
    $repeater setDoNotTouch 1
    incr repeaters
  }
}

puts [format "Pass-through: %d bits %.3f um apart, %d flops fixed in the strips,\
  %d %s in the channels" $width [expr {$pitch / $dbu}] [expr {2 * $width}] $repeaters \
  $::env(PASS_REPEATER_CELL)]
