# The route stage routes the repaired database (ROUTE_INPUT) to no violation, or to the pass numbered
# DETAIL_ROUTE_PASSES.
set input $::env(OUT)/$::env(ROUTE_INPUT).odb
set tree_built 1
source flow/load.tcl

# CLOCK TRUNK
# The router has no layer range for single nets, so the guides of the trunk from the clock pin buffer and of the
# first level of the tree are moved up before detailed routing: a guide on M4 goes to M6 and one on M5 to M7.
# Where a guide on M3 or below meets one of them, the layers in between get the same box, so that the via stack
# down to the pin stays inside the guides.
proc driven_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk [driven_nets [[$block findBTerm clk] getNet]]
set trunk [concat $trunk [driven_nets [lindex $trunk 0]]]
set lift {M4 M6 M5 M7}
foreach net $trunk {
  set low {}
  set lifted {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $lift $layer]} {
      lappend lifted [list [dict get $lift $layer] $rect $layer]
      odb::dbGuide_destroy $guide
    } else {
      if {$layer eq "M3"} {
        lappend low $rect
      }
    }
  }
  set stacks {}
  foreach entry $lifted {
    lassign $entry layer rect
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $rect 0
    foreach pin_rect $low {
      if {[overlaps $rect $pin_rect] && $pin_rect ni $stacks} {
        lappend stacks $pin_rect
      }
    }
  }
  foreach pin_rect $stacks {
    foreach between {M4 M5 M6} {
      odb::dbGuide_create $net [$tech findLayer $between] [$tech findLayer $between] $pin_rect 0
    }
  }
  set layers [dict create]
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "trunk net [$net getName] guides: $layers"
}

# DETAILED ROUTE
# The router writes the database after each pass, so that a run stopped from outside keeps its last pass.
file mkdir $::env(OUT)/detail_route_passes
detailed_route_debug -snapshot_dir $::env(OUT)/detail_route_passes
set_debug_level DRT snapshot 1
detailed_route \
  -droute_end_iter $::env(DETAIL_ROUTE_PASSES) \
  -output_drc $::env(OUT)/detail_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check has nothing to hold the wires to and the repair is
# expected to insert nothing.
check_antennas -report_file $::env(OUT)/antennas.rpt
repair_antennas

write_db $::env(OUT)/detail_route.odb
