set views $::env(VIEWS)
set physical [split $::env(PHYSICAL_CELLS)]

proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

# LIBRARIES
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# ABSTRACT
# The abstract must be a block macro with the netlist's every port as a pin, its supply pins and obstructions.
read_lef $views/rdoq.lef
set master [[ord::get_db] findMaster rdoq]
if {$master eq "NULL" || ![$master isBlock]} {
  give_up "rdoq.lef holds no block macro rdoq"
}
set pins [dict create]
foreach term [$master getMTerms] {
  dict set pins [$term getName] [$term getSigType]
}
foreach {supply type} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $supply] || [dict get $pins $supply] ne $type} {
    give_up "the abstract has no $type pin $supply"
  }
}
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $blocked} {
    lappend blocked $layer
  }
}
if {[llength $blocked] == 0} {
  give_up "the abstract has no obstruction"
}
puts [format "abstract %.3f x %.3f um, %d pins, obstructions on %s" \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [dict size $pins] [lsort $blocked]]

# The wrapper joins every port of the netlist to a pin of the abstract, and linking fails on a pin that is missing.
read_verilog $views/rdoq_top.v
link_design rdoq_top
set unjoined 0
foreach iterm [[[ord::get_db_block] findInst u_rdoq] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
    incr unjoined
  }
}
set signal_pins [llength [lsearch -all [dict values $pins] SIGNAL]]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$unjoined || $signal_pins != $ports} {
  give_up "the abstract has $signal_pins signal pins for $ports ports of the netlist, $unjoined of them unjoined"
}
puts "abstract linked under rdoq_top, every signal pin joined"
