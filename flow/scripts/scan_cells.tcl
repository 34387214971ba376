# ============================================================================
# scan_cells.tcl : plain flop to scan twin mapping
# ============================================================================

# DFFHQNx1 becomes SDFHx1, DFFLQNx2 becomes SDFLx2. Both keep QN, so a
# chain stitched from QN to SI inverts the data at every stage.
proc scan_twin { master_name } {
  if { [regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    return "SDF${edge}x${drive}${suffix}"
  }
  return ""
}

proc is_scan_flop { master_name } {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7} $master_name]
}
