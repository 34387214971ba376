# ============================================================================
# pdn.tcl : top power grid, rails to the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5 straps as in the slice, then the mesh on M8 and M9. M6 and
# M7 carry only the via stacks, so they stay free for the buses. The M9
# straps under the bumps stand twice as dense as the M8 ones at the kit's
# widest M9, because each bump's current spreads along them first. A wider
# or denser M8 would take M6 tracks under its via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# The IR analysis draws each slice's current at the middle of its supply
# pins, on the slice's centre line. One VDD and one VSS strap of M8 lie
# either side of that line, so that the M5 pieces from there to the nearest
# stack are as short on both rails (run r15). Offsets count from the core's
# edge to a strap's centre.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core_ly   [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set slice_box ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pos_slice" } {
    set slice_box [$inst getBBox]
    break
  }
}
if { $slice_box eq "" } {
  utl::error FLW 940 "Power grid: no pos_slice instance placed"
}
set slice_mid_y   [expr {([$slice_box yMin] + [$slice_box yMax]) / 2.0 / $dbu}]
set mesh_y_offset [expr {fmod($slice_mid_y - ($::env(MESH_WIDTH) + $::env(MESH_SPACING)) / 2.0 \
  - $core_ly, $::env(MESH_PITCH))}]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -spacing $::env(MESH_SPACING) \
  -pitch $::env(MESH_PITCH) -offset $mesh_y_offset
add_pdn_stripe -grid core -layer M9 -width $::env(BUMP_STRAP_WIDTH) -spacing $::env(MESH_SPACING) \
  -pitch $::env(BUMP_STRAP_PITCH) -offset $::env(MESH_OFFSET)

# Cut pitches keep the V6 and V8 arrays at the kit's spacing, which the
# generator's default arrays break. Rows of the M5 to M8 stacks are limited
# so that their M6 pads stay within the kit's largest M6 width of 0.64 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The mesh drops through via stacks onto each slice's M5 straps. The core
# straps stop one row halo short of the slices, because some slice pins on
# M5 lie in the columns of the straps and are reached from that gap.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {pos_slice} \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(STACK_ROWS)

# ----------------------------------------------------------------------------
# Read-return SRAMs
# ----------------------------------------------------------------------------

# The core M5 straps cross the SRAMs' M4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
