# ============================================================================
# eco_apply.tcl : metal-only change applied to the routed base
# ============================================================================

# The base is read as it was signed off, the ECO file's connections are
# made, and only the nets whose pins changed are routed again. No cell is
# added, removed, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_BASE_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(ECO_SDC)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)

set placed_before {}
foreach inst [$block getInsts] {
  lappend placed_before [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# ECO file
# ----------------------------------------------------------------------------

# Only the change's own nets are made; any other name must be a net of
# the base.
proc eco_net { block name } {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    if { ![string match eco_* $name] } {
      utl::error FLW 977 "ECO: the base has no net $name"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc eco_connect { block inst_name pin net_name touched_name } {
  upvar $touched_name touched
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 971 "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 972 "ECO: $inst_name has no pin $pin"
  }
  # The spares' tie nets are dont_touch, so that no repair joins them.
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set net [eco_net $block $net_name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set touched $net_name 1
}

global_route -start_incremental

set touched [dict create]
set spares 0
set reconnected 0
set file [open $::env(ECO_FILE) r]
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if { $line eq "" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    spare {
      lassign $words kind inst_name master
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master } {
        utl::error FLW 973 "ECO: $inst_name is not a $master of the base"
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach term [lrange $words 3 end] {
        lassign [split $term "="] pin net_name
        eco_connect $block $inst_name $pin $net_name touched
      }
      $inst setDoNotTouch $kept
      incr spares
    }
    connect {
      lassign $words kind inst_name pin net_name
      set inst [$block findInst $inst_name]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      eco_connect $block $inst_name $pin $net_name touched
      $inst setDoNotTouch $kept
      incr reconnected
    }
    default {
      utl::error FLW 974 "ECO: unparsed line $line"
    }
  }
}
close $file

# Nets that lost every pin go, so that no empty net is routed or written.
set removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $spares spares joined, $reconnected pins reconnected, [dict size $touched] nets routed again, $removed empty nets removed"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0 \
  -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt

# ----------------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------------

# The cells must stand as in the base, fill included.
set index 0
foreach inst [$block getInsts] {
  lassign [lindex $placed_before $index] name master location orient
  if { [$inst getName] ne $name || [$inst getMaster] ne $master || [$inst getLocation] ne $location
       || [$inst getOrient] ne $orient } {
    utl::error FLW 975 "ECO: cell $name moved, changed or went missing"
  }
  incr index
}
if { $index != [llength $placed_before] } {
  utl::error FLW 976 "ECO: the base had [llength $placed_before] cells, the change has $index"
}

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna.rpt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
