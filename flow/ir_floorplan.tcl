set input $::env(OUT)/pdn.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGIONS
# Before placement the power is spread by region. In this scratch session the design's unplaced cells are taken out,
# and tap cells set at a fine pitch along every row outside the channels carry the logic density for the row area that
# they stand for. Each macro draws its own figure.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}

set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
proc in_channel {x y channels} {
  foreach box $channels {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set carrier [$db findMaster $::env(TAP_CELL)]
set step [expr {round($::env(IR_CARRIER_PITCH) * $dbu)}]
set carriers {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x + [$carrier getWidth] <= [$box xMax]} {incr x $step} {
    if {[in_channel $x [$box yMin] $channels]} continue
    set row_area [expr {$row_area + double($step) * [$box dy] / ($dbu * $dbu)}]
    set inst [odb::dbInst_create $block $carrier "ir_load_[llength $carriers]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    lappend carriers $inst
  }
}
global_connect

set macro_mw [dict create {*}$::env(MACRO_POWER_MW)]
set logic_power [expr {$::env(LOGIC_POWER_DENSITY) * 1e-6 * $row_area}]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    set macro_power [expr {$macro_power + $power}]
  } elseif {[string match ir_load_* [$inst getName]]} {
    set power [expr {$logic_power / [llength $carriers]}]
  } else {
    set power 0.0
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
puts [format "logic %.1f mW at %.2f W/mm2 over %d loads, macros %.1f mW" [expr {1e3 * $logic_power}] $::env(LOGIC_POWER_DENSITY) [llength $carriers] [expr {1e3 * $macro_power}]]

# ANALYSIS
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $::env(OUT)/ir_floorplan.txt w]
puts $report [format "power    logic %.1f mW, macros %.1f mW" [expr {1e3 * $logic_power}] [expr {1e3 * $macro_power}]]
set failed {}
foreach net {VDD VSS} {
  set voltages $::env(OUT)/ir_floorplan_$net.csv
  analyze_power_grid -net $net -corner [sta::cmd_scene] -voltage_file $voltages

  # Worst instance pin
  set worst -1.0
  set csv [open $voltages]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%.1f %.1f um" $x $y]
    }
  }
  close $csv
  set percent [expr {100 * $worst / $supply}]
  puts $report [format "%-8s %.2f mV, %.2f %% of %.2f V, worst at %s" $net [expr {1e3 * $worst}] $percent $supply $where]
  if {$percent > $::env(IR_LIMIT_PCT)} {
    lappend failed $net
  }
}
close $report
puts [exec cat $::env(OUT)/ir_floorplan.txt]
if {[llength $failed]} {
  utl::error FLW 30 "static drop on $failed is over $::env(IR_LIMIT_PCT) %"
}
