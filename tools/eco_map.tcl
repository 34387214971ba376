# ============================================================================
# eco_map.tcl : gatesyn mapping of a patch onto spare masters
# ============================================================================
#
# usage: gatesyn tools/eco_map.tcl, with ECO_MAP_* set by tools/tools.mk

set_thread_count 1

# Only the spare groups' logic masters may be chosen.
set masters $::env(ECO_MAP_MASTERS)

read_liberty {*}$::env(ECO_MAP_LIBS)
set barred {}
foreach cell [get_lib_cells *] {
  if {[lsearch -exact $masters [get_name $cell]] < 0} {
    lappend barred $cell
  }
}
set_dont_use $barred

read_rtl -top eco_patch $::env(ECO_MAP_INPUT)
link_design eco_patch

# A period well under the cycle makes the mapping favour depth, so that a
# counter gets a prefix carry instead of a ripple. Late inputs come with
# their delays.
read_sdc $::env(ECO_MAP_SDC)
synthesize
write_netlist -flat $::env(ECO_MAP_OUTPUT)
report_cell_usage -flat
