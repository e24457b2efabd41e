set netlist $::env(NETLIST)
set physical_cells [split $::env(PHYSICAL_CELLS)]

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $netlist
link_design rdoq

# COUNTS
set instances 0
set physical 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[$master getName] in $physical_cells} {
    incr physical
  } elseif {[$master isBlock]} {
    incr macros
  }
}
set supplies {}
foreach net {VDD VSS} {
  if {[[ord::get_db_block] findNet $net] ne "NULL"} {
    lappend supplies $net
  }
}
puts "netlist $netlist"
puts "instances $instances, taps and fillers $physical, macros $macros, supply nets {$supplies}"
puts "logic instances [expr {$instances - $physical}]"

# CONSTRAINTS
# A name in the mode's SDC that matches nothing in the netlist fails the readback.
if {[info exists ::env(SDC)]} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline {\[WARNING STA-0(?:3[4-6]\d|47\d)\][^\n]*} $messages]
  if {[llength $unmatched]} {
    puts "FAIL $::env(SDC): [lindex $unmatched 0]"
    exit 1
  }
  puts "constraints $::env(SDC): clocks [lsort [lmap clock [all_clocks] {get_name $clock}]], every name found"
}
