set input $::env(OUT)/detail_place.odb
source flow/load.tcl

# GLOBAL ROUTE
# A trial global route of the placed design shows whether the channels and their mouths can carry the macro buses.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT)/congestion.rpt
