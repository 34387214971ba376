# ============================================================================
# spares.tcl : spare cell groups placed after global placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set group_cells {}
set per_group [dict create]
set kinds {}
set file [open $::env(SPARE_PLAN) r]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - master count class
      lappend group_cells [list $master $count $class]
      dict incr per_group $class $count
    }
    tie {
      set tie_master [lindex $words 1]
    }
    pitch - margin - hotspot_groups {
      set [lindex $words 0] [lindex $words 1]
    }
    kind {
      set needs [dict create]
      foreach term [lrange $words 3 end] {
        lassign [split $term =] class count
        dict set needs $class $count
      }
      lappend kinds [list [lindex $words 1] [lindex $words 2] $needs]
    }
    "" {}
    default {
      utl::error FLW 970 "Spares: unknown line in $::env(SPARE_PLAN): $line"
    }
  }
}
close $file

# Groups that a kind needs, from the scarcest class of a group
proc groups_needed { needs per_group } {
  set groups 1
  dict for {class count} $needs {
    if { ![dict exists $per_group $class] } {
      utl::error FLW 971 "Spares: no group cell of class $class"
    }
    set per [dict get $per_group $class]
    set groups [expr {max($groups, ($count + $per - 1) / $per)}]
  }
  return $groups
}

set bin 2.0

# A level whose repairs move cells farther after global placement keeps a
# wider margin.
if { [info exists ::env(SPARE_MARGIN)] } {
  set margin $::env(SPARE_MARGIN)
}

# ----------------------------------------------------------------------------
# Logic cells by place
# ----------------------------------------------------------------------------

# Cells are binned at 2 um, which is well inside the margin kept for
# legalization.
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
  set y [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
  dict incr bins "$x $y"
}
set points {}
foreach key [lsort -dictionary [dict keys $bins]] {
  lassign $key x y
  lappend points [list [expr {($x + 0.5) * $bin}] [expr {($y + 0.5) * $bin}]]
}
if { ![llength $points] } {
  utl::error FLW 972 "Spares: no placed logic cell"
}

# Places for groups: logic outside the blockages, which keep the bands
# beside the SRAM pins for their hold buffers and the channels between
# banks free. Every logic cell still counts for reach.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set places {}
foreach point $points {
  lassign $point x y
  set free 1
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin } {
      set free 0
      break
    }
  }
  if { $free } {
    lappend places $point
  }
}

proc nearest_point { points x y } {
  set best ""
  set best_distance 1e30
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if { $distance < $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Groups where changes are likeliest
# ----------------------------------------------------------------------------

# Each spot is the mean place of the unit's named cells, taken to the
# nearest logic cell so that it never lands on a macro.
set groups {}
foreach spot $::env(SPARE_HOTSPOTS) {
  lassign [split $spot :] spot_name patterns
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern [split $patterns ,] {
      if { [string match $pattern [$inst getName]] } {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 973 "Spares: no cell of $spot_name matches $patterns"
  }
  set point [nearest_point $places [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  for { set copy 0 } { $copy < $hotspot_groups } { incr copy } {
    lappend groups $point
  }
  puts "Spares: $spot_name at $point from $count cells"
}
set spot_groups [llength $groups]

# ----------------------------------------------------------------------------
# Groups on a grid
# ----------------------------------------------------------------------------

# One group for each square of the grid that holds logic, at the logic
# cell nearest the square's mean.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set squares [dict create]
foreach point $places {
  lassign $point x y
  set key [list [expr {int(($y - $core_y) / $pitch)}] [expr {int(($x - $core_x) / $pitch)}]]
  dict lappend squares $key $point
}
foreach key [lsort -dictionary [dict keys $squares]] {
  set members [dict get $squares $key]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $members {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $members]
  lappend groups [nearest_point $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set grid_groups [expr {[llength $groups] - $spot_groups}]

# ----------------------------------------------------------------------------
# Groups where a kind of change is out of reach
# ----------------------------------------------------------------------------

# For each kind, the reach of a logic cell is the distance to the farthest
# of the nearest groups that together hold the change's cells. While a cell
# lies beyond the kind's reach less the margin, a group goes on that cell.
proc kth_distance { point groups k } {
  lassign $point x y
  set distances {}
  foreach group $groups {
    lappend distances [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
  }
  return [lindex [lsort -real $distances] [expr {$k - 1}]]
}

foreach kind [lsort -integer -index 1 [lmap kind $kinds {
    list $kind [groups_needed [lindex $kind 2] $per_group] }]] {
  lassign [lindex $kind 0] name reach needs
  set k [lindex $kind 1]
  set limit [expr {$reach - $margin}]
  set added 0
  while { 1 } {
    set worst ""
    set worst_distance -1
    foreach point $points {
      set distance [kth_distance $point $groups $k]
      if { $distance > $worst_distance } {
        set worst $point
        set worst_distance $distance
      }
    }
    if { $worst_distance <= $limit } {
      break
    }

    # A change of several groups takes the new one from the logic within
    # half the reach, where it lies farthest from the others, so that
    # groups don't pile up on one cell.
    # A cell that no free place reaches, such as a repeater in a channel
    # between the slices, takes a group on itself.
    set place [nearest_point $places {*}$worst]
    if { $place eq "" || abs([lindex $place 0] - [lindex $worst 0]) + abs([lindex $place 1] - [lindex $worst 1]) > $limit } {
      set place $worst
    }
    if { $k > 1 } {
      set place_distance -1
      foreach point $places {
        if { abs([lindex $point 0] - [lindex $worst 0]) + abs([lindex $point 1] - [lindex $worst 1]) > $limit / 2 } {
          continue
        }
        set distance [kth_distance $point $groups 1]
        if { $distance > $place_distance } {
          set place $point
          set place_distance $distance
        }
      }
    }
    lappend groups $place
    incr added
  }
  puts [format "Spares: %-14s %d groups a change, reach %.1f um of %.1f, %d groups added" \
    $name $k $worst_distance $reach $added]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# A group stands in two rows about its place. Inputs are tied low and
# outputs left open. Every cell is kept from the flow's repairs by
# dont_touch.
set tech       [ord::get_db_tech]
set db         [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_lib    [$db findMaster $tie_master]
if { $tie_lib eq "NULL" } {
  utl::error FLW 974 "Spares: no master $tie_master"
}

set index 0
set cells 0
set area 0.0
foreach group $groups {
  lassign $group gx gy
  set prefix [format "spare_g%03d" $index]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  $tie_net setSigType SIGNAL

  set members {}
  set used [dict create]
  set tie [odb::dbInst_create $block $tie_lib ${prefix}_tie]
  foreach mterm [$tie_lib getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" } {
      [$tie findITerm [$mterm getName]] connect $tie_net
    }
  }
  lappend members $tie
  foreach entry $group_cells {
    lassign $entry master_name count class
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 975 "Spares: no master $master_name"
    }
    for { set copy 0 } { $copy < $count } { incr copy } {
      set number [expr {[dict exists $used $class] ? [dict get $used $class] : 0}]
      dict set used $class [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}_${class}${number}]
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" } {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend members $inst
    }
  }

  # Two rows of about equal width, the row under the place first
  set widths 0
  foreach inst $members {
    incr widths [[$inst getMaster] getWidth]
  }
  set x0 [expr {round($gx * $dbu - $widths / 4)}]
  set y0 [expr {round($gy * $dbu)}]
  set x $x0
  set row 0
  foreach inst $members {
    if { $row == 0 && $x - $x0 >= $widths / 2 } {
      set row 1
      set x $x0
    }
    $inst setLocation $x [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
    incr cells
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  $tie_net setDoNotTouch 1
  incr index
}

global_connect

puts [format "Spares: %d groups (%d where changes are likeliest, %d on a %.2f um grid, %d for reach), %d cells, %.1f um2" \
  [llength $groups] $spot_groups $grid_groups $pitch \
  [expr {[llength $groups] - $spot_groups - $grid_groups}] $cells $area]
