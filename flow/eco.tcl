set input $::env(OUT)/detail_route.odb
set corners {SS TT FF}
set tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted once and read back for every corner. Nets that the repair changes are estimated
# from the incremental global route.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/eco_input.spef
read_spef $::env(OUT)/eco_input.spef
set report $::env(OUT)/eco_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report

# REPAIR
# Cells that are placed are locked, so that legalization moves only new and resized cells.
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set before [llength [$block getInsts]]
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_hold $::env(ECO_HOLD_MARGIN)

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
detailed_placement
foreach name [dict keys $masters] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# Every net of a new or resized cell loses its wires, and the router connects them again.
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "[expr {[llength [$block getInsts]] - $before}] cells added, [llength $changed] new or resized, $touched nets to reroute"
global_route -end_incremental
global_connect
detailed_route \
  -droute_end_iter $::env(ECO_ROUTE_PASSES) \
  -output_drc $::env(OUT)/eco_drc.rpt \
  -verbose 1

estimate_parasitics -global_routing
report_worst_slack -max >> $report
report_worst_slack -min >> $report

write_db $::env(OUT)/eco.odb
