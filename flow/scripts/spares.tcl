# ============================================================================
# spares.tcl : spare cell groups placed by the plan
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set group_cells {}
set per_group [dict create]
set kinds {}
set tiled [dict create]
set hotspot_groups 0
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
    tile {
      dict set tiled [lindex $words 1] [lindex $words 2]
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

set tile_size 0
foreach kind $kinds {
  lassign $kind name reach needs
  if { [dict exists $tiled $name] } {
    set tile_size [expr {max($tile_size, [groups_needed $needs $per_group])}]
  }
}

set bin 2.0

# ----------------------------------------------------------------------------
# Logic cells by place
# ----------------------------------------------------------------------------

# Cells are binned at 2 um, which is well inside the margin kept for
# legalization.
set bins [dict create]
set members_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if { [regexp {^(spare_g(\d+))_} [$inst getName] - group_name group_number] } {
    dict lappend members_of [scan $group_number %d] [list $cx $cy]
    continue
  }
  dict incr bins "[expr {int($cx / $bin)}] [expr {int($cy / $bin)}]"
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
# Groups placed by an earlier stage
# ----------------------------------------------------------------------------

# A stage after a repair finds the groups by name and adds only those that
# the new cells need. A group is part of a tile when the tile's number of
# groups, itself included, lie within the tile span of it.
set groups {}
set tiles {}
dict for {number places_of_group} $members_of {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $places_of_group {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $places_of_group]
  lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set first_stage [expr {[llength $groups] == 0}]
if { !$first_stage && $tile_size > 0 } {
  set span [tcl::mathfunc::max {*}[dict values $tiled]]
  foreach group $groups {
    lassign $group x y
    set near 0
    foreach other $groups {
      if { abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $span } {
        incr near
      }
    }
    if { $near >= $tile_size } {
      lappend tiles $group
    }
  }
}
set old_groups [llength $groups]
set new_groups {}

# ----------------------------------------------------------------------------
# Tiles where changes are likeliest
# ----------------------------------------------------------------------------

# Each spot is the mean place of the unit's named cells, taken to the
# nearest logic cell so that it never lands on a macro. A spot takes a
# tile of abutted groups, or the plan's number of single groups where no
# kind is built in a tile.
set spot_groups 0
if { $first_stage } {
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
    if { $tile_size > 0 } {
      lappend new_groups [list tile $point]
      lappend tiles {*}[lrepeat $tile_size $point]
      lappend groups {*}[lrepeat $tile_size $point]
    } else {
      for { set copy 0 } { $copy < $hotspot_groups } { incr copy } {
        lappend new_groups [list group $point]
        lappend groups $point
      }
    }
    puts "Spares: $spot_name at $point from $count cells"
  }
  set spot_groups [llength $groups]
}

# ----------------------------------------------------------------------------
# Groups on a grid
# ----------------------------------------------------------------------------

# One group for each square of the grid that holds logic, at the logic
# cell nearest the square's mean.
set grid_groups 0
if { $first_stage } {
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
    set point [nearest_point $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend new_groups [list group $point]
    lappend groups $point
  }
  set grid_groups [expr {[llength $groups] - $spot_groups}]
}

# ----------------------------------------------------------------------------
# Groups where a kind of change is out of reach
# ----------------------------------------------------------------------------

# For each kind, the reach of a logic cell is the distance to the farthest
# of the nearest groups that together hold the change's cells, counting
# only tiles for a kind built in one. While a cell lies beyond the kind's
# reach less the margin, a group or a tile goes on that cell. Tiled kinds
# go first, since their tiles also serve the others.
proc kth_distance { point groups k } {
  lassign $point x y
  set distances {}
  foreach group $groups {
    lappend distances [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
  }
  return [lindex [lsort -real $distances] [expr {$k - 1}]]
}

set ordered {}
foreach kind $kinds {
  lassign $kind name reach needs
  set in_tile [dict exists $tiled $name]
  lappend ordered [list $name $reach [groups_needed $needs $per_group] $in_tile]
}
set ordered [lsort -integer -decreasing -index 3 [lsort -integer -index 2 $ordered]]

set reach_groups 0
foreach kind $ordered {
  lassign $kind name reach k in_tile
  set limit [expr {$reach - $margin}]
  set added 0
  while { 1 } {
    set candidates [expr {$in_tile ? $tiles : $groups}]
    set worst ""
    set worst_distance -1
    foreach point $points {
      set distance [expr {[llength $candidates] >= $k ? [kth_distance $point $candidates $k] : 1e30}]
      if { $distance > $worst_distance } {
        set worst $point
        set worst_distance $distance
      }
    }
    if { $worst_distance <= $limit } {
      break
    }

    # A cell that no free place reaches, such as a repeater in a channel
    # between the slices, takes the group on itself.
    set place [nearest_point $places {*}$worst]
    if { $place eq "" || abs([lindex $place 0] - [lindex $worst 0]) + abs([lindex $place 1] - [lindex $worst 1]) > $limit } {
      set place $worst
    }

    # A change of several groups without a tile takes the new one from the
    # logic within half the reach, where it lies farthest from the others,
    # so that groups don't pile up on one cell.
    if { $in_tile } {
      lappend new_groups [list tile $place]
      lappend tiles {*}[lrepeat $k $place]
      lappend groups {*}[lrepeat $k $place]
      incr added $k
      continue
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
    lappend new_groups [list group $place]
    lappend groups $place
    incr added
  }
  incr reach_groups $added
  puts [format "Spares: %-14s %d groups a change%s, reach %.1f um of %.1f, %d groups added" \
    $name $k [expr {$in_tile ? " in a tile" : ""}] $worst_distance $reach $added]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# A group stands in two rows about its place, and a tile stacks its groups
# in rows above and below its place. Inputs are tied low and outputs left
# open, and every cell is kept from the flow's repairs by dont_touch. Once
# the clock tree stands, each spare flop is hung on a leaf and put on a
# chain (spare_flops.tcl), and a group placed after that is hung at once.
set db         [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_lib    [$db findMaster $tie_master]
if { $tie_lib eq "NULL" } {
  utl::error FLW 974 "Spares: no master $tie_master"
}

proc place_group { index gx gy } {
  upvar 1 block block dbu dbu db db tie_lib tie_lib group_cells group_cells row_height row_height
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

  set widths 0
  foreach inst $members {
    incr widths [[$inst getMaster] getWidth]
  }
  set x0 [expr {round($gx * $dbu - $widths / 4)}]
  set y0 [expr {round($gy * $dbu)}]
  set x $x0
  set row 0
  set area 0.0
  foreach inst $members {
    if { $row == 0 && $x - $x0 >= $widths / 2 } {
      set row 1
      set x $x0
    }
    $inst setLocation $x [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  $tie_net setDoNotTouch 1
  return [list [llength $members] $area]
}

set index [expr {$old_groups ? [tcl::mathfunc::max {*}[dict keys $members_of]] + 1 : 0}]
set cells 0
set area 0.0
foreach entry $new_groups {
  lassign $entry shape point
  lassign $point gx gy
  set count [expr {$shape eq "tile" ? $tile_size : 1}]
  for { set layer 0 } { $layer < $count } { incr layer } {
    set y [expr {$gy + 2 * $row_height / double($dbu) * ($layer - $count / 2)}]
    lassign [place_group $index $gx $y] group_cells_placed group_area
    incr cells $group_cells_placed
    set area [expr {$area + $group_area}]
    incr index
  }
}

if { [llength $new_groups] } {
  global_connect
}
if { [llength $new_groups] && [info exists ::spare_tree_built] && $::spare_tree_built } {
  source $::env(FLOW_DIR)/scripts/spare_flops.tcl
  keep_spare_flops
}

puts [format "Spares: %d groups before this stage, %d added (%d in tiles where changes are likeliest, %d on a %.2f um grid, %d for reach), %d cells, %.1f um2" \
  $old_groups [expr {[llength $groups] - $old_groups}] $spot_groups $grid_groups $pitch \
  $reach_groups $cells $area]
