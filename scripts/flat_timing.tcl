# ============================================================================
# flat_timing.tcl : top and slices timed flat with parasitics
# ============================================================================

# Inputs come from the environment, as scripts/flat_timing.mk sets it.
# Times are in ps, the unit of the first Liberty file.

# The SDC sets globals of its own (srams among them), so the script keeps
# its state in a namespace.
namespace eval flat {
  variable problems {}
}

proc stop { message } {
  puts "FLAT FAIL: $message"
  exit 1
}

proc problem { message } {
  lappend flat::problems $message
  puts "FAIL: $message"
}

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  stop "$name is not set"
}

proc existing { files } {
  foreach file $files {
    if { ![file readable $file] } {
      stop "missing file $file"
    }
  }
  return $files
}

# FIGURE flat_NAME_MODE_CORNER_UNIT VALUE
proc figure { name unit value } {
  set key [join [concat flat_$name $flat::mode $flat::corner $unit] _]
  puts "FIGURE $key $value"
}

# Number on a report line, or a failure when the line is not there
proc parsed { text pattern what } {
  if { ![regexp -line $pattern $text -> value] || ![string is double -strict $value] } {
    stop "cannot parse $what from: [string range [string trim $text] 0 200]"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Development estimate of the top's wires
# ----------------------------------------------------------------------------

# Writes a SPEF of the top from its placement, for use before the top is
# extracted. Nothing here is sign-off data.
if { [setting FLAT_STAGE timing] eq "estimate" } {
  foreach lib [existing [setting FLAT_LIBERTY]] {
    read_liberty $lib
  }
  foreach lef [existing [setting FLAT_LEF]] {
    read_lef $lef
  }
  read_def [existing [setting FLAT_TOP_DEF]]
  source [existing [setting FLAT_RC]]
  estimate_parasitics -placement -spef_file [setting FLAT_ESTIMATE_SPEF]
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set flat::mode        [setting FLAT_MODE]
set flat::corner      [setting FLAT_CORNER]
set flat::top         [setting FLAT_TOP]
set flat::block       [setting FLAT_BLOCK]
set flat::instances   [setting FLAT_INSTANCES]
set flat::srams       [setting FLAT_SRAMS]
set flat::out_dir     [setting FLAT_OUT]
set flat::least_pct   [setting FLAT_MIN_ANNOTATED_PCT 99.0]
set flat::scale       [setting FLAT_PERIOD_SCALE 1]
set flat::top_wires   [setting FLAT_TOP_WIRES extracted]

# The SDC falls back to the slow corner's SRAM derates without a role, so a
# fast run without one would be timed wrongly.
set flat::role [setting CORNER_ROLE]

set flat::liberty       [existing [setting FLAT_LIBERTY]]
set flat::top_netlist   [existing [setting FLAT_TOP_NETLIST]]
set flat::top_spef      [existing [setting FLAT_TOP_SPEF]]
set flat::block_netlist [existing [setting FLAT_BLOCK_NETLIST]]
set flat::block_spef    [existing [setting FLAT_BLOCK_SPEF]]
set flat::block_report  [existing [setting FLAT_BLOCK_REPORT]]
set flat::sdc_files     [existing [setting FLAT_SDC]]

file mkdir $flat::out_dir
puts "flat timing of $flat::top, mode $flat::mode, corner $flat::corner ($flat::role), top wires $flat::top_wires"
if { $flat::top_wires ne "extracted" } {
  puts "NOTE: the top's wires are estimated from its placement, so these figures are not sign-off figures"
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib $flat::liberty {
  read_liberty $lib
}

read_verilog $flat::block_netlist
read_verilog $flat::top_netlist

# OpenROAD flattens the netlist unless told to keep its hierarchy, and
# read_spef -path needs the hierarchy.
if { [info commands ::ord::get_db] ne "" } {
  set flat::link [list link_design -hier $flat::top]
} else {
  set flat::link [list link_design $flat::top]
}
if { [catch $flat::link message] } {
  stop "the netlists do not link: $message"
}

foreach instance $flat::instances {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] != 1 } {
    stop "no instance $instance in $flat::top"
  }
  set inside [llength [get_cells -quiet $instance/*]]
  if { [get_property $cell ref_name] ne $flat::block || $inside == 0 } {
    stop "the netlists do not link: $instance is not linked to the netlist of $flat::block"
  }
  puts "linked $instance: $inside cells"
}

# A cell without a Liberty view links as an empty box and is not timed.
# Only the physical cells may do so.
set flat::physical [setting FLAT_PHYSICAL_CELLS "TAPCELL* FILLER* DECAP*"]
set flat::masters {}
set flat::sram_cells {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  dict incr flat::masters $master
  if { $master in $flat::srams } {
    lappend flat::sram_cells $cell
  }
}
dict unset flat::masters $flat::block
dict for {master count} $flat::masters {
  set view [lindex [get_lib_cells -quiet */$master] 0]
  if { $view ne "" } {
    if { [get_property $view is_memory] && $master ni $flat::srams } {
      stop "memory $master is not among the SRAMs whose derates are checked"
    }
    continue
  }
  set physical 0
  foreach pattern $flat::physical {
    if { [string match $pattern $master] } {
      set physical 1
    }
  }
  if { !$physical } {
    stop "the netlists do not link: $count instances of $master have no Liberty view"
  }
  puts "NOTE: $count physical cells $master are not timed"
}

set flat::top_cells {}
foreach cell [get_cells *] {
  if { [get_full_name $cell] ni $flat::instances } {
    lappend flat::top_cells $cell
  }
}
puts "linked $flat::top: [llength $flat::top_cells] cells of its own"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if { [catch { read_spef $flat::top_spef } message] } {
  stop "top parasitics: $message"
}
foreach instance $flat::instances {
  if { [catch { read_spef -path $instance $flat::block_spef } message] } {
    stop "parasitics of $instance: $message"
  }
}

# Unannotated drivers by level, each at the level whose cell or port drives
# its net
with_output_to_variable flat::annotation {report_parasitic_annotation -report_unannotated}
set handle [open $flat::out_dir/unannotated.txt w]
puts $handle $flat::annotation
close $handle
parsed $flat::annotation {^Found ([0-9]+) unannotated drivers} "unannotated drivers"
parsed $flat::annotation {^Found ([0-9]+) partially unannotated drivers} "partially unannotated drivers"

set flat::levels [concat [list $flat::top] $flat::instances]
foreach level $flat::levels {
  set flat::missing($level) 0
}
# An output left open, such as a spare cell's, drives no net and has no
# parasitics to annotate, so it is not counted.
foreach line [split $flat::annotation "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string match "Found *" $line] } {
    continue
  }
  set driver [get_pins -quiet $line]
  if { $driver ne "" && [get_nets -quiet -of_objects $driver] eq "" } {
    continue
  }
  set level $flat::top
  foreach instance $flat::instances {
    if { [string match "$instance/*" $line] } {
      set level $instance
    }
  }
  incr flat::missing($level)
}

# Nets driven at each level, each counted once however many pins drive it
set outputs [get_pins -quiet -of_objects $flat::top_cells -filter "direction == output"]
set flat::drivers($flat::top) [expr {[llength [get_nets -quiet -of_objects $outputs]] \
  + [llength [get_ports -quiet -filter "direction == input" *]]}]
foreach instance $flat::instances {
  set outputs [get_pins -quiet -of_objects [get_cells $instance/*] -filter "direction == output"]
  set flat::drivers($instance) [llength [get_nets -quiet -of_objects $outputs]]
}

foreach level $flat::levels {
  set annotated [expr {$flat::drivers($level) - $flat::missing($level)}]
  set pct [expr {$flat::drivers($level) ? 100.0 * $annotated / $flat::drivers($level) : 0.0}]
  puts [format "annotated %-14s %7d of %7d driven nets (%.2f%%)" $level $annotated $flat::drivers($level) $pct]
  figure "annotated_$level" pct [format %.2f $pct]
  if { $pct < $flat::least_pct } {
    problem "parasitics annotate only [format %.2f $pct]% of the nets of $level"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Routed levels: the SDC propagates every clock and measures the port
# budgets from the mean register arrival.
set ::clock_tree_built 1
foreach sdc $flat::sdc_files {
  read_sdc $sdc
}

# A tightened period, for showing that a miss fails the run
if { $flat::scale != 1 } {
  foreach clock [get_clocks *] {
    set name   [get_name $clock]
    set period [expr {[get_property $clock period] * $flat::scale}]
    create_clock -name $name -period $period [get_property $clock sources]
    puts "NOTE: $name period scaled by $flat::scale to $period ps"
  }
}

# ----------------------------------------------------------------------------
# SRAM derates of the slices
# ----------------------------------------------------------------------------

# The top's SDC derates only the SRAMs that the top holds. Flat, the slice
# SRAMs are timed from the same typical-only views, so each one that the SDC
# leaves out gets the SDC's own derates of this corner here.
proc derated_srams { file } {
  write_sdc $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set covered {}
  foreach sram $flat::srams {
    set early [regexp "set_timing_derate -cell_delay -early \\S+ \\\[get_lib_cells \\{\[^\}\]*/$sram\\}\\\]" $text]
    set late  [regexp "set_timing_derate -cell_delay -late \\S+ \\\[get_lib_cells \\{\[^\}\]*/$sram\\}\\\]" $text]
    if { $early && $late } {
      lappend covered $sram
    }
  }
  return $covered
}

set flat::covered [derated_srams $flat::out_dir/read.sdc]
set flat::added 0
foreach sram $flat::srams {
  if { $sram in $flat::covered } {
    puts "SRAM $sram: derated by the SDC"
    continue
  }
  if { ![info exists ::sram_early] || ![info exists ::sram_late] } {
    stop "the SDC leaves $sram without derates and sets no sram_early and sram_late to copy"
  }
  set_timing_derate -early $::sram_early -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  $::sram_late  -cell_delay [get_lib_cells */$sram]
  puts "SRAM $sram: not derated by the SDC, derated here by $::sram_early early and $::sram_late late"
  incr flat::added
}
figure "sram_derates_added" {} $flat::added

set flat::covered [derated_srams $flat::out_dir/timed.sdc]
foreach sram $flat::srams {
  if { $sram ni $flat::covered } {
    problem "SRAM $sram is timed without derates"
  }
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

foreach side {max min} check {setup hold} {
  with_output_to_variable text [list report_worst_slack -$side -digits 2]
  set worst [parsed $text {^worst slack\s+(?:max\s+|min\s+)?(\S+)} "worst $check slack"]

  with_output_to_variable text [list report_tns -$side -digits 2]
  set tns [parsed $text {^tns\s+(?:max\s+|min\s+)?(\S+)} "$check TNS"]

  set failing 0
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if { [get_property $path slack] < 0 } {
      incr failing
    }
  }

  puts [format "%-5s worst %9.2f ps  TNS %11.2f ps  failing endpoints %d" $check $worst $tns $failing]
  figure "${check}_slack" ps $worst
  figure "${check}_tns" ps $tns
  figure "${check}_failing" {} $failing
  if { $worst < 0 } {
    problem "$check slack $worst ps"
  }

  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
    > $flat::out_dir/$check.rpt
}

# ----------------------------------------------------------------------------
# Slice boundaries and slice insides
# ----------------------------------------------------------------------------

# Worst path of a query, as {slack startpoint endpoint}; empty if none
proc worst_path { args } {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { ![string is double -strict $slack] } {
      continue
    }
    if { ![llength $worst] || $slack < [lindex $worst 0] } {
      set worst [list $slack \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set flat::into_pins {}
set flat::from_pins {}
foreach instance $flat::instances {
  lappend flat::into_pins {*}[get_pins -filter "direction == input" $instance/*]
  lappend flat::from_pins {*}[get_pins -filter "direction == output" $instance/*]
}

# SRAM paths rest on typical-only views and are estimates.
set flat::sram_pins [get_pins -of_objects $flat::sram_cells -filter "direction == output"]

set flat::groups [list \
  into_slice     [list -through $flat::into_pins] \
  from_slice     [list -through $flat::from_pins] \
  through_srams  [list -through $flat::sram_pins]]
foreach instance $flat::instances {
  set cells [get_cells $instance/*]
  lappend flat::groups inside_$instance [list -from $cells -to $cells]
}

foreach {group query} $flat::groups {
  foreach side {max min} check {setup hold} {
    set worst [worst_path -path_delay $side {*}$query]
    if { ![llength $worst] } {
      problem "no $check path $group"
      continue
    }
    lassign $worst slack from to
    puts [format "%-5s %-16s %9.2f ps  %s -> %s" $check $group $slack $from $to]
    set flat::worst_of($group,$check) $slack
  }
  report_checks -path_delay max {*}$query -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $flat::out_dir/${group}_setup.rpt
  report_checks -path_delay min {*}$query -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $flat::out_dir/${group}_hold.rpt
}

foreach group {into_slice from_slice through_srams} {
  foreach check {setup hold} {
    if { [info exists flat::worst_of($group,$check)] } {
      figure "${group}_${check}_slack" ps [format %.2f $flat::worst_of($group,$check)]
    }
  }
}

# The four copies share one layout, so the worst copy stands for the slice.
foreach check {setup hold} {
  set worst {}
  foreach instance $flat::instances {
    if { [info exists flat::worst_of(inside_$instance,$check)] } {
      lappend worst $flat::worst_of(inside_$instance,$check)
    }
  }
  if { [llength $worst] } {
    set flat::worst_of(inside_slice,$check) [tcl::mathfunc::min {*}$worst]
    figure "inside_slice_${check}_slack" ps [format %.2f $flat::worst_of(inside_slice,$check)]
  }
}

# ----------------------------------------------------------------------------
# Slice pins by class
# ----------------------------------------------------------------------------

# The same figures from the top timed with the slices' timing models
# (scripts/model_timing.tcl) show what the models give away.
source [file join [file dirname [info script]] pin_classes.tcl]
set flat::classes [slice_pin_classes $flat::instances [setting FLAT_BLOCK_CLOCKS core_clk]]
dict for {class pair} [class_slacks $flat::classes -through] {
  foreach check {setup hold} slack $pair {
    if { $slack ne "" } {
      figure "class_${class}_$check" ps [format %.2f $slack]
    }
  }
}

# ----------------------------------------------------------------------------
# Slice's own sign-off
# ----------------------------------------------------------------------------

set handle [open $flat::block_report]
set flat::report [read $handle]
close $handle
foreach check {setup hold} {
  set key "${check}_slack_${flat::mode}_${flat::corner}_ns"
  set own [parsed $flat::report "\"$key\":\\s*(\[-0-9.eE+\]+)" "$key in $flat::block_report"]
  set own [expr {1000.0 * $own}]
  figure "slice_signoff_${check}_slack" ps [format %.2f $own]
  set line [format "%-5s slice sign-off %9.2f ps" $check $own]
  foreach group {inside_slice into_slice from_slice} {
    if { [info exists flat::worst_of($group,$check)] } {
      append line [format ", flat %s %.2f ps" [string map {_ " "} $group] $flat::worst_of($group,$check)]
    }
  }
  puts $line
}
if { ![regexp {"verdict":\s*"([^"]*)"} $flat::report -> verdict] } {
  stop "no verdict in $flat::block_report"
}
puts "slice sign-off verdict: $verdict"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set flat::verdict [expr {[llength $flat::problems] ? "FAIL" : "PASS"}]
if { $flat::top_wires ne "extracted" } {
  append flat::verdict " on estimated top wires"
}
if { [llength $flat::problems] } {
  puts "FLAT $flat::verdict: [join $flat::problems {; }]"
  exit 1
}
puts "FLAT $flat::verdict"
exit 0
