# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a partition
# ============================================================================

set corner  $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# The port budgets count from the mean arrival at the registers, which the
# constraints find on the built tree.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# Source latency stays out of the model, since the top sets its own. The
# tree's own insertion delay goes into the model, so that the top's tree
# can feed the partition's clock pin that much earlier.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
