# ============================================================================
# model_timing.tcl : top timed with the slices' timing models
# ============================================================================

# Inputs come from the environment, as scripts/flat_timing.mk sets it.
# Times are in ps.

proc stop { message } {
  puts "MODEL FAIL: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

proc existing { files } {
  foreach file $files {
    if { ![file readable $file] } {
      stop "missing file $file"
    }
  }
  return $files
}

set mode      [setting MODEL_MODE]
set corner    [setting MODEL_CORNER]
set top       [setting MODEL_TOP]
set block     [setting MODEL_BLOCK]
set instances [setting MODEL_INSTANCES]
set clocks    [setting MODEL_BLOCK_CLOCKS]
setting CORNER_ROLE

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------

foreach lib [existing [setting MODEL_LIBERTY]] {
  read_liberty $lib
}
if { [llength [get_lib_cells -quiet */$block]] != 1 } {
  stop "no timing model of $block among the libraries"
}
read_verilog [existing [setting MODEL_TOP_NETLIST]]
if { [catch { link_design $top } message] } {
  stop "the netlist does not link: $message"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] != 1 || [get_property $cell ref_name] ne $block } {
    stop "no instance $instance of $block in $top"
  }
}
if { [catch { read_spef [existing [setting MODEL_TOP_SPEF]] } message] } {
  stop "top parasitics: $message"
}

set ::clock_tree_built 1
foreach sdc [existing [setting MODEL_SDC]] {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts "top $top with timing models of $block, mode $mode, corner $corner"
foreach side {max min} check {setup hold} {
  with_output_to_variable text [list report_worst_slack -$side -digits 2]
  if { ![regexp -line {^worst slack\s+(?:max\s+|min\s+)?(\S+)} $text -> worst] } {
    stop "cannot parse the worst $check slack from: $text"
  }
  puts "FIGURE model_${check}_slack_${mode}_${corner}_ps $worst"
}

source [file join [file dirname [info script]] pin_classes.tcl]
set classes [slice_pin_classes $instances $clocks]
dict for {class pair} [class_slacks $classes -to] {
  foreach check {setup hold} slack $pair {
    if { $slack ne "" } {
      puts "FIGURE model_class_${class}_${check}_${mode}_${corner}_ps [format %.2f $slack]"
    }
  }
}
# Clock arrival at the top's registers and at the slices' clock pins, for
# the integration notes
proc arrival_figures { label pins } {
  global mode corner
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] } {
      lappend arrivals $arrival
    }
  }
  if { ![llength $arrivals] } {
    stop "no clock arrival at the $label"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach name {mean min max} value [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] {
    puts "FIGURE model_arrival_${label}_${name}_${mode}_${corner}_ps [format %.1f $value]"
  }
}

foreach clock [get_clocks *] {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [get_full_name [get_cells -of_objects $pin]] ni $instances } {
      lappend pins $pin
    }
  }
  arrival_figures [get_name $clock]_registers $pins
}
set slice_pins {}
foreach instance $instances {
  foreach clock $clocks {
    lappend slice_pins [get_pins $instance/$clock]
  }
}
arrival_figures slice_pins $slice_pins

puts "MODEL DONE"
exit 0
