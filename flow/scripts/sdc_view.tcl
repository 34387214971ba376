# ============================================================================
# sdc_view.tcl : hand-off SDC with resolved port references
# ============================================================================

set source_file $::env(SDC_VIEW_SOURCE)
set view_file   $::env(SDC_VIEW_OUTPUT)
set corners     {slow typical fast}

proc refuse { number text } {
  utl::error FLW $number "SDC view of [file tail $::source_file]: $text"
}

proc found_file { corner } {
  return [file rootname $::view_file].$corner.txt
}

# ----------------------------------------------------------------------------
# Lines that need the helper
# ----------------------------------------------------------------------------

set channel [open $source_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Every line that names the helper or its procs must take one of the two
# forms below, so that no call of it is left in the view.
set helper_lines {}
set references   {}
set role_line    0
set number 0
foreach line $lines {
  incr number
  if { [regexp {^\s*#} $line] } {
    continue
  }
  if { [regexp {^\s*set\s+corner_role\s} $line] && !$role_line } {
    set role_line $number
  }
  if { [regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line] } {
    lappend helper_lines $number
  } elseif { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock] } {
    dict set references $number [list $variable $clock]
  } elseif { [regexp {signoff|sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line] } {
    refuse 940 "line $number is not of a form that can be resolved: [string trim $line]"
  } elseif { [regexp {^\s*(source|read_sdc)\s} $line] } {
    refuse 941 "line $number reads another file: [string trim $line]"
  }
}
if { ![dict size $references] } {
  refuse 942 "no port budget counts from at_mean_arrival"
}
if { !$role_line || $role_line > [lindex [dict keys $references] 0] } {
  refuse 943 "corner_role is not set before the first budget, so the view cannot pick each corner's pin"
}
set clocks [lsort -unique [lmap reference [dict values $references] { lindex $reference 1 }]]

# ----------------------------------------------------------------------------
# Reference pins at one corner
# ----------------------------------------------------------------------------

# Sign-off times one corner per session, and the helper picks the register
# nearest the mean at each corner loaded. Each corner is therefore resolved
# in a session of its own, and the view picks that corner's pin. A pin
# shared by all corners moved port slacks of the slice by up to 11 ps at SS
# (run r19), through its own early and late spread and pessimism removal.
#
# The session is OpenROAD's, as sign-off's timer is, on the routed DEF and
# the sign-off extraction. The place-and-route tool's timer, on the same
# netlist and parasitics, put the top's mean core_clk arrival at FF 0.08 ps
# off sign-off's and picked another register, whose early arrival is 2.2 ps
# sooner; the flat timing of the view then read the ports' hold 2.3 ps worse
# than sign-off did (run r33).
if { [info exists ::env(SDC_VIEW_CORNER)] } {
  set corner $::env(SDC_VIEW_CORNER)
  if { $corner ni $corners } {
    refuse 944 "corner $corner is none of $corners"
  }
  # A file of the same name in SDC_VIEW_LIB_DIR stands in for the kit's:
  # there the clock gates carry no condition on their falling arc, as
  # sign-off reads them.
  set replaced 0
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if { [info exists ::env(SDC_VIEW_LIB_DIR)]
         && [file readable $::env(SDC_VIEW_LIB_DIR)/[file tail $lib]] } {
      set lib $::env(SDC_VIEW_LIB_DIR)/[file tail $lib]
      incr replaced
    }
    read_liberty $lib
  }
  if { [info exists ::env(SDC_VIEW_LIB_DIR)] && $replaced == 0 } {
    refuse 954 "no Liberty file of the $corner corner has a copy in $::env(SDC_VIEW_LIB_DIR)"
  }

  set layout     $::env(RESULTS_DIR)/6_final.def
  set parasitics $::env(RESULTS_DIR)/6_final.spef
  if { [info exists ::env(SDC_VIEW_LAYOUT)] } {
    set layout $::env(SDC_VIEW_LAYOUT)
  }
  if { [info exists ::env(SDC_VIEW_PARASITICS)] } {
    set parasitics $::env(SDC_VIEW_PARASITICS)
  }
  foreach file [list $layout $parasitics] {
    if { ![file readable $file] } {
      refuse 945 "$file is missing"
    }
  }
  if { [file extension $layout] ne ".def" } {
    refuse 953 "$layout is no DEF"
  }
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $parasitics

  set ::clock_tree_built 1
  if { [catch { read_sdc $source_file } message] } {
    dict for {number reference} $references {
      set clock [lindex $reference 1]
      if { ![llength [get_clocks -quiet $clock]] } {
        refuse 946 "line $number asks for the arrival of $clock, which the constraints do not create"
      }
    }
    refuse 947 "the constraints stop with: $message"
  }

  set picoseconds [expr { [sta::unit_scale time] / 1e-12 }]

  proc is_tree_cell { master } {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    expr { $cell ne "" && ([$cell is_buffer] || [$cell is_inverter]) }
  }

  # Buffers and inverters from the clock port to one register clock pin
  proc tree_depth { pin } {
    set iterm [sta::sta_to_db_pin $pin]
    set depth 0
    for { set step 0 } { $step < 256 } { incr step } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getBTerms]] } {
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
        }
      }
      if { $driver eq "" } {
        break
      }
      set inst [$driver getInst]
      if { [is_tree_cell [$inst getMaster]] } {
        incr depth
      }
      set iterm ""
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL"
             && [[$candidate getNet] getSigType] eq "CLOCK" } {
          set iterm $candidate
        }
      }
      if { $iterm eq "" } {
        break
      }
    }
    return $depth
  }

  set found {}
  foreach clock $clocks {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if { $at < 0 } {
      refuse 948 "$clock reaches no register through a propagated tree at $corner"
    }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
    if { [tree_depth $pin] == 0 } {
      refuse 949 "$clock reaches $name with no clock tree buffer on the way"
    }

    # The pin's rising arrival, midway between early and late. OpenROAD's
    # with_output_to_variable catches none of report_arrival's lines.
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if { ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
         || ![string is double -strict $early] || ![string is double -strict $late] } {
      refuse 950 "no rising arrival of $clock at $name at $corner"
    }
    set mean    [expr { [mean_clock_arrival $clock] * $picoseconds }]
    set arrival [expr { ($early + $late) / 2 * $picoseconds }]
    lappend found [list $clock $name $mean $arrival]
    puts [format "SDC view: %s at %s on %s, mean %.2f ps, pin %.2f ps" $clock $corner $name $mean $arrival]
  }

  set channel [open [found_file $corner] w]
  puts $channel [join $found \n]
  close $channel
  exit
}

# ----------------------------------------------------------------------------
# View from the three corners
# ----------------------------------------------------------------------------

set resolved {}
foreach corner $corners {
  if { ![file readable [found_file $corner]] } {
    refuse 951 "the $corner corner is not resolved ([found_file $corner] is missing)"
  }
  set channel [open [found_file $corner]]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line clock pin mean arrival
    dict set resolved $clock $corner [list $pin $mean $arrival]
  }
  close $channel
  foreach clock $clocks {
    if { ![dict exists $resolved $clock $corner] } {
      refuse 951 "$clock is not resolved at $corner"
    }
  }
}

set labels {slow SS typical TT fast FF}
set view {}
set number 0
foreach line $lines {
  incr number
  if { $number in $helper_lines } {
    lappend view "# The clocks are timed through the built tree, and each budget counts from"
    lappend view "# the clock at one register of the routed block, the one nearest the mean"
    lappend view "# arrival of its clock's registers at the corner timed."
    lappend view "set_propagated_clock \[all_clocks\]"
    continue
  }
  if { ![dict exists $references $number] } {
    lappend view $line
    continue
  }
  lassign [dict get $references $number] variable clock
  regexp {^\s*} $line indent
  if { [lindex $view end] eq "${indent}\}" } {
    lappend view ""
  }
  lappend view "${indent}# $clock arrival in ps: mean of the registers, reference pin"
  lappend view "${indent}switch -- \$corner_role \{"
  foreach {corner branch} {slow slow fast fast typical default} {
    lassign [dict get $resolved $clock $corner] pin mean arrival
    lappend view "${indent}  $branch \{"
    lappend view [format "%s    # %s %8.2f %8.2f" $indent [dict get $labels $corner] $mean $arrival]
    lappend view "${indent}    set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    lappend view "${indent}  \}"
  }
  lappend view "${indent}\}"
}

set text [join $view \n]\n
if { [regexp -line {^.*(signoff|sdc\.tcl|at_mean_arrival|mean_clock_arrival).*$} $text found] } {
  refuse 952 "the view still needs the helper: $found"
}

set channel [open $view_file w]
puts -nonewline $channel $text
close $channel
puts "SDC view: wrote $view_file"
