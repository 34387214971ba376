#!/usr/bin/env tclsh
# ============================================================================
# cell_list.tcl : restricted cell list derived from the kit
# ============================================================================
#
# usage: tclsh scripts/cell_list.tcl PLATFORM_DIR OUT_DIR

if {[llength $argv] != 2} {
  puts stderr "usage: cell_list.tcl PLATFORM_DIR OUT_DIR"
  exit 2
}
lassign $argv platform out_dir

set flavor_of {R RVT L LVT SL SLVT SRAM SRAM}

# ----------------------------------------------------------------------------
# File helpers
# ----------------------------------------------------------------------------

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# Outputs are replaced only when their content changes, so make sees the
# dates of real changes alone.
proc write_if_changed {path text} {
  if {[file exists $path] && [read_text $path] eq $text} {
    return
  }
  set channel [open $path.tmp wb]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# ----------------------------------------------------------------------------
# Kit libraries: a cell LEF with a GDS of the same library
# ----------------------------------------------------------------------------

set kit_cells [dict create]
foreach lef [lsort [glob -nocomplain $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  if {![regexp {asap7sc7p5t_28_([A-Z]+)_1x_(\d+a?)\.lef$} $lef -> tag version]} {
    continue
  }
  set gds $platform/gds/asap7sc7p5t_28_${tag}_${version}.gds
  if {![file exists $gds]} {
    puts stderr "cell_list: no layout for [file tail $lef], library left out"
    continue
  }
  set gds_text [read_text $gds]
  set lef_text [read_text $lef]

  foreach {match name class} [regexp -all -inline {\nMACRO\s+(\S+)\s*\n\s*CLASS\s+([A-Z ]+?)\s*;} $lef_text] {
    if {[string first $name $gds_text] < 0} {
      puts stderr "cell_list: $name has no layout, left out"
      continue
    }
    dict set kit_cells $name [dict create flavor [dict get $flavor_of $tag] lef_class $class]
  }
}

if {[dict size $kit_cells] == 0} {
  puts stderr "cell_list: no cell library found under $platform"
  exit 1
}

# ----------------------------------------------------------------------------
# Liberty at the slow corner: function of each cell
# ----------------------------------------------------------------------------

# kind of cell, its output pins and its clock pins
proc classify {body} {
  set inputs {}
  set outputs {}
  set clocks {}
  set functions {}
  set starts [regexp -all -indices -inline {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)} $body]
  set count [expr {[llength $starts] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set range [lindex $starts [expr {2 * $i + 1}]]
    set name [string range $body {*}$range]
    set from [lindex $range 1]
    if {$i + 1 < $count} {
      set to [lindex $starts [expr {2 * $i + 2}] 0]
    } else {
      set to end
    }
    set pin_text [string range $body $from $to]
    regexp {direction\s*:\s*"?(\w+)} $pin_text -> direction
    if {$direction eq "input"} {
      lappend inputs $name
      if {[regexp {\n\s*clock\s*:\s*"?true} $pin_text]} {
        lappend clocks $name
      }
    } else {
      lappend outputs $name
      if {[regexp {function\s*:\s*"([^"]*)"} $pin_text -> function]} {
        lappend functions [string map {" " "" "(" "" ")" ""} $function]
      }
    }
  }

  set kind logic
  if {[regexp {clock_gating_integrated_cell\s*:} $body]} {
    set kind icg
  } elseif {[regexp {\n\s*(latch|latch_bank)\s*\(} $body]} {
    set kind latch
  } elseif {[regexp {\n\s*(ff|ff_bank|statetable)\s*\(} $body]} {
    set kind flop
  } elseif {[llength $inputs] == 0} {
    set kind tie
  } elseif {[llength $inputs] == 1 && [llength $functions] == 1} {
    set input [lindex $inputs 0]
    switch -- [lindex $functions 0] \
      $input { set kind buffer } \
      "!$input" { set kind inverter }
  }
  return [list $kind [join $outputs ,] [join $clocks ,]]
}

set kind_of [dict create]
set pins_of [dict create]
foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]] {
  set text [read_text $lib]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
  set count [expr {[llength $starts] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set name [string range $text {*}[lindex $starts [expr {2 * $i + 1}]]]
    set from [lindex $starts [expr {2 * $i}] 1]
    if {$i + 1 < $count} {
      set to [lindex $starts [expr {2 * $i + 2}] 0]
    } else {
      set to end
    }
    lassign [classify [string range $text $from $to]] kind outputs clocks
    dict set kind_of $name $kind
    dict set pins_of $name [list $outputs $clocks]
  }
}

# ----------------------------------------------------------------------------
# Drive strength from the name
# ----------------------------------------------------------------------------

# xp33 is 0.33, x1p5 is 1.5, x2p67DC is 2.67; no drive reads as 0
proc drive_of {name} {
  if {![regexp {^[A-Z0-9]+?x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_} $name -> whole fraction]} {
    return 0
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$fraction eq ""} {
    return $whole
  }
  return [expr {$whole + double("0.$fraction")}]
}

proc base_of {name} {
  if {[regexp {^([A-Z0-9]+?)x[0-9p]} $name -> base]} {
    return $base
  }
  return [lindex [split $name _] 0]
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# weakest drive ladder: xp33, xp25, xp2 and anything weaker
set weakest_drive 0.34

set table "cell\tflavor\tkind\tdrive\tstatus\treason\toutputs\tclock_pins\n"
set allowed {}
set dont_use {}
set clock_cells {}
set physical {}

foreach name [lsort [dict keys $kit_cells]] {
  set flavor [dict get $kit_cells $name flavor]
  set drive [drive_of $name]
  set base [base_of $name]

  if {[dict exists $kind_of $name]} {
    set kind [dict get $kind_of $name]
  } else {
    switch -glob -- $name {
      TAPCELL* { set kind tap }
      FILLER*  { set kind fill }
      DECAP*   { set kind decap }
      default  { set kind physical }
    }
  }

  set reason ""
  if {$flavor eq "SLVT" && $kind in {flop latch icg}} {
    set reason "SLVT sequential"
  } elseif {$kind ni {tap fill decap physical} && $drive > 0 && $drive < $weakest_drive} {
    set reason "weakest drive"
  } elseif {[regexp {^(AO|OA)I?333$} $base]} {
    set reason "three three-input groups"
  }

  if {$reason eq ""} {
    set status allowed
    lappend allowed $name
    if {$kind in {tap fill decap physical}} {
      lappend physical "$name\t$kind"
    }
    if {$kind in {buffer inverter icg} && $flavor in {RVT LVT}} {
      lappend clock_cells $name
    }
  } else {
    set status removed
    lappend dont_use $name
  }
  set pins {- -}
  if {[dict exists $pins_of $name]} {
    set pins [dict get $pins_of $name]
  }
  append table "$name\t$flavor\t$kind\t$drive\t$status\t$reason\t[join $pins \t]\n"
}

# cells that the Liberty describes but the kit cannot build
foreach name [lsort [dict keys $kind_of]] {
  if {![dict exists $kit_cells $name]} {
    append table "$name\t-\t[dict get $kind_of $name]\t[drive_of $name]\toutside\tno kit layout\t[join [dict get $pins_of $name] \t]\n"
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

file mkdir $out_dir
write_if_changed $out_dir/cells.tsv $table
write_if_changed $out_dir/allowed.txt "[join $allowed \n]\n"
write_if_changed $out_dir/dont_use.txt "[join $dont_use \n]\n"
write_if_changed $out_dir/clock_cells.txt "[join $clock_cells \n]\n"
write_if_changed $out_dir/physical.txt "[join $physical \n]\n"

puts [format "cell list: %d kit cells, %d allowed, %d removed, %d clock-tree cells" \
  [dict size $kit_cells] [llength $allowed] [llength $dont_use] [llength $clock_cells]]
