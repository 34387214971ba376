# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
#
# usage: gatesyn tools/synth.tcl, with SYNTH_* set by tools/tools.mk

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set sdc_dir   $::env(SYNTH_SDC_DIR)

file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries: slow corner, SRAM views last
# ----------------------------------------------------------------------------

set channel [open $::env(SYNTH_DONT_USE)]
set dont_use [lsearch -all -inline -not [split [read $channel] \n] ""]
close $channel

read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Registers keep their source names and polarity until the RTL is frozen, so
# that sign-off's RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $sdc_dir $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# A change of function is built like the run whose choices it names, so
# that the logic it leaves alone keeps its nets for a metal-only change.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $out_dir/stages
}
write_netlist -flat $out_dir/$top.v
report_choices > $out_dir/choices.txt
write_register_record -flat $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                            > $out_dir/results.txt
report_cell_usage -flat                   > $out_dir/cells.txt
report_estimate -path_count 10            > $out_dir/estimate.txt
report_checks -path_count 10 -digits 1    > $out_dir/paths.txt
report_checks -path_delay min -digits 1   > $out_dir/hold.txt
report_check_types -violators             > $out_dir/checks.txt

# paths through the SRAMs and the slices, derated
set macros [get_cells -filter "is_macro == true" *]
if {[llength $macros] > 0} {
  report_checks -from $macros -path_count 5 -digits 1 > $out_dir/macro_paths.txt
  report_checks -to $macros -path_count 5 -digits 1  >> $out_dir/macro_paths.txt
}
