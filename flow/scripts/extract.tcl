# ============================================================================
# extract.tcl : sign-off extraction of a routed DEF
# ============================================================================

# OpenROAD's extraction, which sign-off and flat timing read. The place-and-
# route tool's own extraction made the slice's clock tree 2 to 4 ps faster,
# which read hold better than sign-off on every endpoint it fed.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# The RC settings give the via resistances in the Liberty's units, so one
# Liberty file is read first.
read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
read_def $::env(EXTRACT_DEF)
source $::env(SET_RC_TCL)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
