#!/usr/bin/env tclsh
# ============================================================================
# cell_report.tcl : off-list instances and SLVT share of a level
# ============================================================================
#
# usage: tclsh scripts/cell_report.tcl [-kit DIR] [-level NAME] [-clocks PORTS]
#            [-macros PATTERNS] [-max_slvt PCT] NETLIST.v|LAYOUT.def

set kit_dir  build/kit
set level    ""
set clocks   {core_clk lite_clk pt_clk}
set macros   {fakeram* pos_slice}
set max_slvt 25.0
set source   ""

while {[llength $argv] > 0} {
  set argv [lassign $argv word]
  switch -- $word {
    -kit      { set argv [lassign $argv kit_dir] }
    -level    { set argv [lassign $argv level] }
    -clocks   { set argv [lassign $argv clocks] }
    -macros   { set argv [lassign $argv macros] }
    -max_slvt { set argv [lassign $argv max_slvt] }
    default   { set source $word }
  }
}

proc fail {message} {
  puts stderr "cell_report: $message"
  puts "CELL LIST FAIL"
  exit 1
}

if {$source eq "" || ![file readable $source]} {
  fail "no readable netlist or DEF given ($source)"
}
if {![file readable $kit_dir/cells.tsv]} {
  fail "no cell list in $kit_dir; run the kit step first"
}
if {$level eq ""} {
  set level [file rootname [file tail $source]]
}

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

set channel [open $kit_dir/cells.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name flavor kind drive status reason outputs clock_pins
  dict set kit $name [dict create flavor $flavor kind $kind status $status \
    outputs [split $outputs ,] clock_pins [split $clock_pins ,]]
}
close $channel

set clock_cells {}
set channel [open $kit_dir/clock_cells.txt]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set clock_cells $name 1
  }
}
close $channel

proc is_macro {master} {
  foreach pattern $::macros {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Readers: each fills master_of (instance -> cell) and pins_of
# (instance -> {pin net ..}), and names the clock root nets
# ----------------------------------------------------------------------------

set master_of [dict create]
set pins_of   [dict create]
set root_nets {}

proc read_netlist {text} {
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {//[^\n]*} $text "" text

  set modules [regexp -all -inline {\mmodule\s+(\\\S+|[\w$]+)} $text]
  if {[llength $modules] > 2} {
    fail "the netlist holds [expr {[llength $modules] / 2}] modules; write it flat"
  }

  set skip {module endmodule input output inout wire reg assign supply0 supply1 tri parameter localparam}
  foreach statement [split $text \;] {
    set statement [string trim $statement]
    if {$statement eq "" || [lindex [split $statement " \t\n("] 0] in $skip} {
      continue
    }
    if {![regexp {^(\\\S+|[\w$]+)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> master instance body]} {
      continue
    }
    dict set ::master_of $instance $master
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      lappend pins $pin $net
    }
    dict set ::pins_of $instance $pins
  }

  foreach clock $::clocks {
    lappend ::root_nets $clock
  }
}

proc def_section {text name} {
  if {![regexp -indices "\n\\s*$name\\s+\\d+\\s*;" $text header]} {
    return ""
  }
  set from [expr {[lindex $header 1] + 1}]
  set to [string first "\nEND $name" $text $from]
  if {$to < 0} {
    return ""
  }
  return [string range $text $from [expr {$to - 1}]]
}

proc read_def {text} {
  foreach statement [split [def_section $text COMPONENTS] \;] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance master]} {
      dict set ::master_of $instance $master
      dict set ::pins_of $instance {}
    }
  }

  foreach statement [split [def_section $text NETS] \;] {
    if {![regexp {^\s*-\s+(\S+)(.*)$} $statement -> net rest]} {
      continue
    }
    set connections [lindex [split $rest +] 0]
    set is_root [regexp {\+\s*USE\s+CLOCK} $rest]
    foreach {match instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
      if {$instance eq "PIN"} {
        if {$pin in $::clocks} {
          set is_root 1
        }
      } elseif {[dict exists $::pins_of $instance]} {
        dict lappend ::pins_of $instance $pin $net
      }
    }
    if {$is_root} {
      lappend ::root_nets $net
    }
  }
}

set channel [open $source]
set text [read $channel]
close $channel
if {[regexp {\mCOMPONENTS\s+\d+\s*;} $text]} {
  read_def $text
} else {
  read_netlist $text
}
if {[dict size $master_of] == 0} {
  fail "no instances found in $source"
}

# ----------------------------------------------------------------------------
# Clock tree: buffers, inverters and clock gates reached from the roots
# ----------------------------------------------------------------------------

set loads_of [dict create]
dict for {instance pins} $pins_of {
  foreach {pin net} $pins {
    dict lappend loads_of $net $instance $pin
  }
}

set clock_tree [dict create]
set frontier $root_nets
set seen_nets [dict create]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net]
  if {[dict exists $seen_nets $net] || ![dict exists $loads_of $net]} {
    continue
  }
  dict set seen_nets $net 1
  foreach {instance pin} [dict get $loads_of $net] {
    set master [dict get $master_of $instance]
    if {![dict exists $kit $master]} {
      continue
    }
    set kind [dict get $kit $master kind]
    set outputs [dict get $kit $master outputs]
    if {$pin in $outputs || $kind ni {buffer inverter icg}} {
      continue
    }
    if {$kind eq "icg" && $pin ni [dict get $kit $master clock_pins]} {
      continue
    }
    dict set clock_tree $instance 1
    foreach {out_pin out_net} [dict get $pins_of $instance] {
      if {$out_pin in $outputs} {
        lappend frontier $out_net
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set standard 0
set physical 0
set macro_count 0
set slvt 0
set off_list [dict create]

dict for {instance master} $master_of {
  if {[is_macro $master]} {
    incr macro_count
    continue
  }
  if {![dict exists $kit $master] || [dict get $kit $master status] eq "outside"} {
    dict set off_list $instance "$master is not in the kit"
    incr standard
    continue
  }
  set kind [dict get $kit $master kind]
  if {$kind in {tap fill decap physical}} {
    incr physical
    continue
  }
  incr standard
  if {[dict get $kit $master flavor] eq "SLVT"} {
    incr slvt
  }
  if {$kind eq "icg"} {
    dict set clock_tree $instance 1
  }
  if {[dict get $kit $master status] eq "removed"} {
    dict set off_list $instance "$master is removed from the list"
  } elseif {[dict exists $clock_tree $instance] && ![dict exists $clock_cells $master]} {
    dict set off_list $instance "$master in the clock tree is not an RVT or LVT clock cell"
  }
}

set share 0.0
if {$standard > 0} {
  set share [expr {100.0 * $slvt / $standard}]
}
set off_count [dict size $off_list]
set passed [expr {$off_count == 0 && $share <= $max_slvt}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "cell list report: $level ($source)"
puts [format "  %-22s %8d" "standard cells" $standard]
puts [format "  %-22s %8d" "macros" $macro_count]
puts [format "  %-22s %8d" "fill, tap and decap" $physical]
puts [format "  %-22s %8d" "clock-tree cells" [dict size $clock_tree]]
puts [format "  %-22s %8d   target 0" "off list" $off_count]
puts [format "  %-22s %8d   %.1f%%, target at most %.0f%%" "SLVT" $slvt $share $max_slvt]

set shown 0
dict for {instance why} $off_list {
  if {[incr shown] > 20} {
    puts "  ... [expr {$off_count - 20}] more"
    break
  }
  puts "  off list: $instance ($why)"
}

puts "FIGURE ${level}_off_list $off_count"
puts [format "FIGURE ${level}_slvt_pct %.1f" $share]
if {$passed} {
  puts "CELL LIST PASS"
  exit 0
}
puts "CELL LIST FAIL"
exit 1
