set input $::env(OUT)/detail_route.odb
set corners {SS FF}
set tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# HOLD REPAIR
# Every cell that is already placed is locked, so that legalization moves only the new hold buffers.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# REROUTE
# The nets of the new buffers lose their wires, and the router connects them again.
set touched 0
foreach inst [lrange [$block getInsts] $before end] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "[expr {[llength [$block getInsts]] - $before}] cells added, $touched nets to reroute"
global_route -end_incremental
detailed_route \
  -output_drc $::env(OUT)/eco_hold_drc.rpt \
  -verbose 1
global_connect

write_db $::env(OUT)/eco_hold.odb
