# ============================================================================
# eco_image.tcl : used spares and rerouted nets of a change
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]

# Spares that the change used, and every net on their pins
set used [dict create]
set nets [dict create]
set file [open $::env(ECO_FILE) r]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if { [lindex $words 0] eq "spare" } {
    dict set used [lindex $words 1] 1
    foreach term [lrange $words 3 end] {
      dict set nets [lindex [split $term "="] 1] 1
    }
  } elseif { [lindex $words 0] eq "connect" } {
    dict set nets [lindex $words 3] 1
  }
}
close $file

# The same view three times: every cell without wires, the change alone,
# and nothing. The difference of the last two marks the change on the
# first.
set options [list \
  -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false]]
set stem $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_eco

save_image {*}$options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  ${stem}_cells.png

foreach net [$block getNets] {
  if { ![dict exists $nets [$net getName]] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $used [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}
save_image {*}$options ${stem}_only.png

foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  odb::dbInst_destroy $inst
}
save_image {*}$options ${stem}_empty.png
