# REPAIR BEFORE DETAILED ROUTING
# The flow routes in detail once, so the repairs that the ECO rounds made on routed wires are made here on the global
# route's estimate, at the slow, typical and fast corners together: a tie cell for each load, clock leaves, the scan
# enable's slew, wide nets split with the slew margin, setup, then hold. The route stage then routes the result to no
# violation, and a Vt swap on its extracted wires follows.
set input $::env(OUT)/global_route.odb
set corners {SS TT FF}
set tree_built 1
source flow/load.tcl
source flow/repair.tcl
set block [ord::get_db_block]
set name route_repair
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report $::env(OUT)/${name}_timing.txt
estimate_parasitics -global_routing
report_worst_slack -max > $report
report_worst_slack -min >> $report
set before [llength [$block getInsts]]

# CLOCK LEAVES
# Moving clock buffers inside an incremental global route, or timing the design after new tie cells outside one, left
# the estimate in a state that the next timing query refused (EST-0104). The clock leaves are therefore repaired on
# the global route as it stands, legalized, and the design is routed globally again before the other repairs.
repair_clock_leaves
detailed_placement
global_route
estimate_parasitics -global_routing

# TIE CELLS, ELECTRICAL AND SETUP
# repair_tie_fanout places each new tie cell through the detailed placer, whose grid its first run builds: without
# one, the first new tie cell stopped the placer's legality search with SIGFPE.
global_route -start_incremental
repair_ties
repair_electrical $name
repair_timing -setup -skip_pin_swap -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
detailed_placement
global_route -end_incremental

# HOLD
# Hold repair inside the incremental global route ran for over 20 minutes without one pass on this design (flow
# notes), so it runs on the estimate of the route just ended, and the whole design is routed globally again after
# it, which gives every new net its guides.
estimate_parasitics -global_routing
repair_hold $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $::env(OUT)/${name}_congestion.rpt
global_connect
puts "[expr {[llength [$block getInsts]] - $before}] cells added"

# REPORTS
estimate_parasitics -global_routing
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts "after the hold repair: [llength [slew_violators $name]] pins over the slew limit"
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $::env(OUT)/${name}.odb
