# ============================================================================
# pin_classes.tcl : worst slack by slice pin class
# ============================================================================

# Pins of the instances by class and direction (req_input, disp_output and
# so on); the class is the port name up to its first underscore.
proc slice_pin_classes { instances clocks } {
  set classes [dict create]
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set port [regsub {\[.*$} [lindex [split [get_full_name $pin] /] end] {}]
      if { $port in $clocks } {
        continue
      }
      set class [lindex [split $port _] 0]
      dict lappend classes "${class}_[get_property $pin direction]" $pin
    }
  }
  return $classes
}

# Worst setup and hold slack of each class, as a dict of class to
# {setup hold}, with an empty entry where no path is timed. Paths into a
# timing model end at its input pins, so those take -to.
proc class_slacks { classes input_option } {
  set result [dict create]
  dict for {class pins} $classes {
    set option [expr {[string match *_input $class] ? $input_option : "-through"}]
    set pair {}
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side $option $pins \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if { [string is double -strict $slack] && ($worst eq "" || $slack < $worst) } {
          set worst $slack
        }
      }
      lappend pair $worst
    }
    dict set result $class $pair
  }
  return $result
}
