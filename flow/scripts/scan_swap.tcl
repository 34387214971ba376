# ============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ============================================================================

source $::env(FLOW_DIR)/scripts/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 910 "Scan swap: port scan_en drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin has two more pins than the plain flop, so each flop is rebuilt
# under its own name on its own nets, with SE on scan_en. SI stays open
# until the chain is stitched after the first global placement.
set swapped 0
set left    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  set name [$master getName]
  if { ![regexp {^(DFF|DHL|DLL)} $name] } {
    continue
  }
  set twin_name [scan_twin $name]
  if { $twin_name eq "" || [set twin [$db findMaster $twin_name]] eq "NULL" } {
    lappend left "[$inst getName] ($name)"
    continue
  }

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if { $dont_touch } {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan twins, [llength $left] left as they were"
foreach entry $left {
  puts "Scan swap: no scan twin for $entry"
}
