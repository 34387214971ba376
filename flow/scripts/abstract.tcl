# ============================================================================
# abstract.tcl : parasitics, LEF and one corner's Liberty of a partition
# ============================================================================

set design   $::env(DESIGN_NAME)
set results  $::env(RESULTS_DIR)
set abstract $::env(ABSTRACT_DIR)

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb

# The port budgets count from the mean arrival at the registers, which the
# constraints find on the built tree.
set ::clock_tree_built 1
read_sdc $abstract/$design.abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $abstract/$design.spef
set_propagated_clock [all_clocks]

# A loaded net that the extraction missed would be timed on estimated
# wires. Tie cells without a load have no wire and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found [0-9]+ unannotated drivers} $annotation] } {
  error "cannot read the parasitic annotation: $annotation"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver eq "" } {
    set driver [get_ports $name]
  }
  set net [get_nets -of_objects $driver]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if { [llength $loads] } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  error "[llength $missing] loaded nets of $design have no parasitics, among them [lrange $missing 0 4]"
}

# Source latency stays out of the model, since the top sets its own. The
# tree's own insertion delay goes into the model, so that the top's tree
# can feed the partition's clock pin that much earlier.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $abstract/${design}_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $abstract/$design.lef
}
