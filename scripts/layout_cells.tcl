# ============================================================================
# layout_cells.tcl : cells added by the layout, by class and endpoint
# ============================================================================

set odb_file $::env(CHECK_ODB)
read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Classes by the name that each flow step gives its cells
# ----------------------------------------------------------------------------

proc cell_class { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } { return macro }
  switch -glob -- $name {
    FILLER*     { return fill }
    TAP*        { return tap }
    PHY*        { return endcap }
    hold*       { return hold }
    eco_hold*   { return hold }
    input*      { return port_buffer }
    output*     { return port_buffer }
    clkbuf*     { return tree }
    clkload*    { return tree }
    delaybuf*   { return tree }
    *clkbuf*    { return tree }
    lite_delay* { return tree }
    core_clk_*  { return tree }
    lite_clk_*  { return tree }
    pt_clk_*    { return tree }
    rebuffer*   { return setup_repair }
    split*      { return setup_repair }
    clone*      { return setup_repair }
    remap*      { return setup_repair }
    load_slew*  { return design_repair }
    max_cap*    { return design_repair }
    max_length* { return design_repair }
    wire*       { return design_repair }
    fanout*     { return design_repair }
    pass_hop*   { return pass_repeater }
    spare_*     { return spare }
  }
  return synthesized
}

set added_classes {hold setup_repair design_repair port_buffer tree tap endcap pass_repeater spare}
set counts [dict create]
set inst_class [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  dict incr counts $class
  dict set inst_class [$inst getName] $class
}

# ----------------------------------------------------------------------------
# Endpoints of the hold cells
# ----------------------------------------------------------------------------

# Each hold cell is followed through the chain of added buffers to the
# first pin that the synthesized netlist or a macro owns.
proc is_added { inst } {
  global inst_class added_classes
  set class [dict get $inst_class [$inst getName]]
  return [expr {$class in {hold setup_repair design_repair port_buffer}}]
}

proc sink_class { iterm } {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set mname  [$master getName]
  if { [$master isBlock] } {
    if { [string match fakeram* $mname] } { return "sram input" }
    return "partition pin"
  }
  if { [$master isSequential] || [string match *DFF* $mname] || [string match SDF* $mname] } {
    return "register"
  }
  if { [string match ICG* $mname] } { return "clock gate" }
  return "logic"
}

proc final_sinks { net depth } {
  set result {}
  if { $depth > 64 } { return $result }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] && [is_added $inst] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend result {*}[final_sinks [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend result $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } { lappend result $bterm }
  }
  return $result
}

# Clock port at the root of a register's clock pin, through tree buffers,
# inverters and clock gates
set clock_roots [dict create]
proc clock_root { net } {
  global clock_roots
  set start $net
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [dict exists $clock_roots [$net getName]] } {
      set root [dict get $clock_roots [$net getName]]
      dict set clock_roots [$start getName] $root
      return $root
    }
    foreach bterm [$net getBTerms] {
      dict set clock_roots [$start getName] [$bterm getName]
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      foreach in [[$iterm getInst] getITerms] {
        if { [$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "CLOCK" } {
          set next [$in getNet]
        }
      }
    }
    if { $next eq "" } { break }
    set net $next
  }
  dict set clock_roots [$start getName] none
  return none
}

proc register_clock { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL" } {
      return [clock_root [$iterm getNet]]
    }
  }
  return none
}

# Clocks of the registers in the fan-in cone of a net, through logic
proc launch_clocks { net } {
  set clocks {}
  set seen [dict create]
  set nets [list $net]
  for { set depth 0 } { $depth < 24 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach current $nets {
      if { [dict exists $seen [$current getName]] } { continue }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if { ![$iterm isOutputSignal] } { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } { continue }
        if { [$master isSequential] || [string match *DFF* [$master getName]] } {
          lappend clocks [register_clock $inst]
          continue
        }
        foreach in [$inst getITerms] {
          if { [$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ne "CLOCK" } {
            lappend next [$in getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $clocks]
}

proc first_source { net depth } {
  if { $depth > 64 } { return "unknown" }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return "input port" }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      if { [string match fakeram* [$master getName]] } { return "sram output" }
      return "partition output"
    }
    if { [is_added $inst] } {
      foreach in [$inst getITerms] {
        if { [$in isInputSignal] && [$in getNet] ne "NULL" } {
          return [first_source [$in getNet] [expr {$depth + 1}]]
        }
      }
    }
    if { [$master isSequential] || [string match *DFF* [$master getName]] } { return "register" }
    return "logic"
  }
  return "unknown"
}

# A hold cell counts once, against the class of its first endpoint and the
# source of the chain that it sits in.
set by_sink   [dict create]
set by_source [dict create]
set by_group  [dict create]
set by_pin    [dict create]
set by_path   [dict create]
foreach inst [$block getInsts] {
  if { [dict get $inst_class [$inst getName]] ne "hold" } { continue }
  set out_net ""
  set in_net  ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { set out_net [$iterm getNet] }
    if { [$iterm isInputSignal] }  { set in_net  [$iterm getNet] }
  }
  set sinks [final_sinks $out_net 0]
  if { [llength $sinks] == 0 } {
    set sink "none"
    set group "none"
  } else {
    set first [lindex $sinks 0]
    if { [string match *dbBTerm* $first] || [catch {$first getInst}] } {
      set sink "output port"
      set group [$first getName]
    } else {
      set sink [sink_class $first]
      set group "[[$first getInst] getName]/[[$first getMTerm] getName]"
      dict incr by_pin "$sink [[$first getMTerm] getName] | [lindex [split [[$first getInst] getName] .] 0]"
    }
  }
  set source [first_source $in_net 0]

  # Path class of the chain, first match wins
  if { $source eq "input port" } {
    set path_class "input port"
  } elseif { $sink eq "partition pin" || $source eq "partition output" } {
    set path_class "slice pin"
  } elseif { $sink eq "sram input" || $source eq "sram output" } {
    set path_class "sram pin"
  } else {
    set path_class "other"
    if { $sink in {register "clock gate"} } {
      set capture_clock [register_clock [$first getInst]]
      foreach launch_clock [launch_clocks $in_net] {
        if { $launch_clock ne $capture_clock && $launch_clock ne "none" } {
          set path_class "crossing $launch_clock to $capture_clock"
        }
      }
      if { $path_class eq "other" && [[$first getMTerm] getName] eq "SI" } {
        set path_class "scan hop"
      }
    }
  }
  dict incr by_path $path_class
  # endpoint groups: bus bits and generate indices folded
  regsub -all {\[[0-9]+\]} $group {[*]} group
  regsub -all {\\} $group {} group
  regsub -all {_[0-9]+_} $group {_N_} group
  dict incr by_sink $sink
  dict incr by_source $source
  dict incr by_group "$sink | $group"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set placed 0
foreach class [dict keys $counts] {
  if { $class ni {fill macro} } { incr placed [dict get $counts $class] }
}
puts "Layout cells of [$block getName] in [file tail $odb_file]"
puts [format "  %-16s %8s" class cells]
foreach class [lsort [dict keys $counts]] {
  puts [format "  %-16s %8d" $class [dict get $counts $class]]
}
puts [format "  %-16s %8d" "placed (no fill)" $placed]
puts ""
puts "Hold cells by first endpoint"
foreach key [lsort [dict keys $by_sink]] {
  puts [format "  %-24s %8d" $key [dict get $by_sink $key]]
}
puts ""
puts "Hold cells by path class"
foreach key [lsort [dict keys $by_path]] {
  puts [format "  %-24s %8d" $key [dict get $by_path $key]]
  puts "FIGURE layout_hold_class_[string map {{ } _} $key] [dict get $by_path $key]"
}
puts ""
puts "Hold cells by source of their chain"
foreach key [lsort [dict keys $by_source]] {
  puts [format "  %-24s %8d" $key [dict get $by_source $key]]
}
puts ""
puts "Hold cells by endpoint pin and unit"
set pins {}
dict for {key value} $by_pin { lappend pins [list $value $key] }
foreach item [lsort -integer -decreasing -index 0 $pins] {
  puts [format "  %8d  %s" {*}$item]
}
puts ""
puts "Hold cells by endpoint group (largest 40)"
set groups {}
dict for {key value} $by_group { lappend groups [list $value $key] }
foreach item [lrange [lsort -integer -decreasing -index 0 $groups] 0 39] {
  puts [format "  %8d  %s" {*}$item]
}
foreach class [lsort [dict keys $counts]] {
  puts "FIGURE layout_cells_$class [dict get $counts $class]"
}
