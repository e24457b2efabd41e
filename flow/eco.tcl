set input $::env(OUT)/$::env(ECO_FROM).odb
set corners {SS TT FF}
set tree_built 1
source flow/load.tcl
source flow/repair.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed wires' extraction (flow/eco_extract.tcl) serves every corner, and is read once for each: read once, it
# annotated only the first corner, and the fast corner's slews came out 40 ps low (record "Single-route flow").
# Nets that the repair adds have no parasitics here (EST-0027) and count without wire, and changed nets keep their
# old wire's, until the next extraction.
foreach corner $corners {
  read_spef -corner $corner $::env(OUT)/$::env(ECO_NAME)_input.spef
}
set report $::env(OUT)/$::env(ECO_NAME)_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report

# BEFORE
# Every cell's master and place, and every signal net's pins, so that the reroute below takes exactly the nets whose
# pins changed or moved. Only placed cells are locked; macros, taps and the pin buffers are fixed already.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set before [llength [$block getInsts]]
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# REPAIRS
# Tie cells, clock leaves, the scan enable's slew and wide nets (flow/repair.tcl).
repair_ties
repair_clock_leaves
repair_electrical $::env(ECO_NAME)

# TIMING REPAIR
repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_hold $::env(ECO_HOLD_MARGIN)
puts "after the timing repair: [llength [slew_violators $::env(ECO_NAME)]] pins over the slew limit, new nets without wire"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[[$inst getMaster] getName] ne [dict get $masters $name] || [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# A net loses its wires when its pins changed or one of its cells moved or changed master; the router connects it
# again. Clock nets keep their non-default rule.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [$inst getLocation] ne [dict get $places $name]} {
    if {$inst ni $changed} {
      lappend changed $inst
      incr moved
    }
  }
}
set dirty [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set touched 0
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "[expr {[llength [$block getInsts]] - $before}] cells added, [llength $changed] new, resized or moved by the repair,\
  $moved more moved by legalization, [dict size $dirty] nets changed, $touched wires destroyed"
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_worst_slack -max >> $report
report_worst_slack -min >> $report

write_db $::env(OUT)/$::env(ECO_NAME)_place.odb
