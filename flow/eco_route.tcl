# The ECO's detailed route, run on the repaired database until no violation is left or the pass numbered
# ECO_ROUTE_PASSES ends. The router keeps the unchanged nets' wires, reroutes the nets without wires, and then
# repairs every violation in the layout, the first route's included.
#
# The router can stop with DRT-1231, a pin without an access point, on a net that the ECO did not touch but whose
# cell now stands beside a new one. Those nets then lose their wires too, the database is written back to the input,
# and the stage exits with 3, so that the Makefile runs it again (at most ECO_ROUTE_TRIES times).
set input $::env(ECO_ROUTE_INPUT)
source flow/load.tcl
set block [ord::get_db_block]

# The router writes the database after each pass, so that a run stopped from outside keeps its last pass.
file mkdir $::env(OUT)/eco_passes
detailed_route_debug -snapshot_dir $::env(OUT)/eco_passes
set_debug_level DRT snapshot 1

utl::teeStringBegin
set failed [catch {
  detailed_route \
    -droute_end_iter $::env(ECO_ROUTE_PASSES) \
    -output_drc $::env(OUT)/eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
} message]
set output [utl::teeStringEnd]

if {$failed} {
  set pins {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    lappend pins $pin
  }
  set nets {}
  foreach pin [lsort -unique $pins] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 30 "DRT-1231 names $pin, whose cell is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets [$net getName]
    }
  }
  if {![llength $nets]} {
    utl::error FLW 31 "detailed route failed: $message"
  }
  puts "detailed route stopped with DRT-1231 on [llength $nets] nets, whose wires are destroyed: [join $nets { }]"
  write_db $input
  exit 3
}

write_db $::env(OUT)/eco.odb
