set input $::env(OUT)/synth.v
source flow/load.tcl
check_constraints

# ABC strings its buffers into chains without knowing placement, so they are taken out here. repair_design buffers
# the high-fanout nets again after global placement.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# SCAN NETLIST AREA
# Every flop is counted as the scan flop that replaces it after global placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# MACROS BY LANE
set lanes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp $::env(LANE_PATTERN) [string map {\\ ""} [$inst getName]] -> lane]} {
    utl::error FLW 10 "macro [$inst getName] is in no lane"
  }
  dict lappend lanes $lane [list [[$inst getMaster] getName] [$inst getName]]
}
set lane_count [dict size $lanes]
foreach lane [dict keys $lanes] {
  set coefficient {}
  set survivors {}
  set bins {}
  foreach entry [lsort -index 1 [dict get $lanes $lane]] {
    lassign $entry master name
    switch $master {
      fakeram7_256x256 { lappend coefficient $name }
      fakeram_256x128 { lappend survivors $name }
      fakeram7_128x64 { lappend bins $name }
    }
  }
  if {[llength $coefficient] != 1 || [llength $survivors] != 2 || [llength $bins] != 1} {
    utl::error FLW 11 "lane $lane holds [dict get $lanes $lane]"
  }
  dict set lanes $lane [dict create coefficient [lindex $coefficient 0] survivor_a [lindex $survivors 0] survivor_b [lindex $survivors 1] bins [lindex $bins 0]]
}

set coefficient_master [$db findMaster fakeram7_256x256]
set survivor_master [$db findMaster fakeram_256x128]
set bins_master [$db findMaster fakeram7_128x64]
set coefficient_width [expr {[$coefficient_master getWidth] / double($dbu)}]
set survivor_width [expr {[$survivor_master getWidth] / double($dbu)}]
set band_height [expr {[$coefficient_master getHeight] / double($dbu)}]
set bins_width [expr {[$bins_master getWidth] / double($dbu)}]
set bins_height [expr {[$bins_master getHeight] / double($dbu)}]

# OUTLINE
# The outline has the aspect ratio, and the core inside its margin holds the cells and macros at the utilization.
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN)
set channel $::env(CHANNEL_WIDTH)
set site_width 0.054
set lane_width [expr {2 * $channel + $coefficient_width + 2 * $survivor_width + 2 * $site_width}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $margin * ($aspect + 1)}]
set height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
if {$height * $aspect - 2 * $margin < $lane_count * $lane_width} {
  utl::warn FLW 12 "the macro band needs [format %.1f [expr {$lane_count * $lane_width}]] um, so utilization falls below $utilization"
  set height [expr {($lane_count * $lane_width + 2 * $margin) / $aspect}]
}
set row_height 0.27
set core_height [expr {ceil(($height - 2 * $margin) / $row_height) * $row_height}]
set height [expr {$core_height + 2 * $margin}]
set core_width [expr {round(($height * $aspect - 2 * $margin) / $site_width) * $site_width}]
set width [expr {$core_width + 2 * $margin}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site $::env(SITE) -die_area "0 0 $width $height" -core_area "$margin $margin [expr {$margin + $core_width}] $core_top"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO BAND
# Each lane's macros sit flush with the north edge with a channel at every pin edge. The band width left over goes to
# logic beside the macros in strips of equal width: the input logic at the west end, the clock root between the lanes
# and the output logic at the east end.
set strip [expr {floor(($core_width - $lane_count * $lane_width) / ($lane_count + 1) / $site_width) * $site_width}]
set band_y [expr {floor(($core_top - $band_height) / 0.048) * 0.048}]
set logic_height [expr {$band_y - $margin}]
set channels {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x [expr {$margin + $strip + $lane * ($lane_width + $strip)}]
  lappend channels [list $x [expr {$x + $channel}]]
  set coefficient_x [expr {ceil(($x + $channel) / $site_width) * $site_width}]
  set survivor_a_x [expr {$coefficient_x + $coefficient_width}]
  set survivor_b_x [expr {ceil(($survivor_a_x + $survivor_width + $channel) / $site_width) * $site_width}]
  lappend channels [list [expr {$survivor_a_x + $survivor_width}] $survivor_b_x]

  place_macro -macro_name [dict get $lanes $lane coefficient] -location [list $coefficient_x $band_y] -orientation R0
  place_macro -macro_name [dict get $lanes $lane survivor_a] -location [list $survivor_a_x $band_y] -orientation MY
  place_macro -macro_name [dict get $lanes $lane survivor_b] -location [list $survivor_b_x $band_y] -orientation R0

  # The bin-cost macro stands in the lane's logic area under the coefficient and slot A macros, clear of both channel mouths.
  set bins_x [expr {round(($coefficient_x + ($coefficient_width + $survivor_width - $bins_width) / 2) / $site_width) * $site_width}]
  set bins_y [expr {floor(($margin + ($logic_height - $bins_height) / 2) / 0.048) * 0.048}]
  place_macro -macro_name [dict get $lanes $lane bins] -location [list $bins_x $bins_y] -orientation R0
}

# CHANNELS
# Cells are kept out of the channels and thinned at their mouths, which the macro pins' wires must pass.
set mouth_depth $::env(CHANNEL_MOUTH_DEPTH)
foreach span $channels {
  lassign $span left right
  create_blockage -region [list $left $band_y $right $core_top] -soft
  create_blockage -region [list $left [expr {$band_y - $mouth_depth}] $right $band_y] -max_density $::env(CHANNEL_MOUTH_DENSITY)
}

# ROWS AND TAPS
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -halo_width_x $halo -halo_width_y $halo

# PINS
source flow/pins.tcl

# RECORD
set summary [open $::env(OUT)/floorplan.txt w]
puts $summary [format "scan netlist cell area  %.1f um2" $cell_area]
puts $summary [format "macro area              %.1f um2" $macro_area]
puts $summary [format "outline                 %.3f x %.3f um" $width $height]
puts $summary [format "core                    %.3f x %.3f um" $core_width $core_height]
puts $summary [format "utilization             %.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $summary [format "band                    y %.3f to %.3f um" $band_y [expr {$band_y + $band_height}]]
puts $summary [format "channel width           %.2f um" $channel]
puts $summary [format "logic strip width       %.2f um" $strip]
close $summary
puts [exec cat $::env(OUT)/floorplan.txt]

set outline [open $::env(OUT)/outline.txt w]
puts $outline "$width $height"
close $outline

write_db $::env(OUT)/floorplan.odb
