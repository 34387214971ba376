# ============================================================================
# write_placed.tcl : placed layout as DEF and netlist
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def

# Taps have no Liberty view and no logic, so their port-less instances are
# taken out of the netlist that equivalence reads.
set netlist $::env(RESULTS_DIR)/3_place.v
write_verilog $netlist
set file [open $netlist r]
set lines [split [read $file] "\n"]
close $file
set file [open $netlist w]
puts -nonewline $file [join [lsearch -all -inline -not -regexp $lines "^\\s*$::env(TAP_CELL_NAME) \\S+ \\(\\);$"] "\n"]
close $file
