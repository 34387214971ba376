# ============================================================================
# routed_image.tcl : picture of the routed layout
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Signal and clock wires over the cells. Fill cells and the supply grid
# would hide them.
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_routed.png
