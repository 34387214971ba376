# ============================================================================
# pdn.tcl : slice power grid, M1 to M5
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The M5 straps are the partition's supply pins. The top reaches them from
# M8 through via stacks, so nothing of the grid lies above M5.
define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro. The core straps
# run on over the macros and drop vias onto the bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
