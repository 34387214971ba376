# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a level
# ============================================================================

set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Source latency stays out of the model, since the top sets its own. The
# clocks are ideal before the tree, so the model has no insertion delay yet.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
