# ============================================================================
# spares_image.tcl : placed cells and spare groups, as three pictures
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]

# The same view three times: every cell, the spares alone, and no cell.
# The difference of the last two marks the groups on the first.
set options [list \
  -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false]]
set stem $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_spares

save_image {*}$options ${stem}_cells.png

foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}
save_image {*}$options ${stem}_only.png

foreach inst [$block getInsts] {
  odb::dbInst_destroy $inst
}
save_image {*}$options ${stem}_empty.png
