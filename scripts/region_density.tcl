read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# REGIONS
# The core is cut at the foot of the macro band into a band row and a logic row, each in COLUMNS equal columns. A
# region's density is the standard-cell area in it over its area outside the macros.
set band_y [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > [$core yMax] - $dbu} {
    set band_y [expr {min($band_y, [[$inst getBBox] yMin])}]
  }
}
set columns $::env(COLUMNS)
set column_width [expr {double([$core dx]) / $columns}]
proc region_of {x y} {
  upvar core core band_y band_y column_width column_width columns columns
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
  return [list [expr {$y >= $band_y ? "band" : "logic"}] $column]
}

proc overlap {a_min a_max b_min b_max} {
  expr {max(0, min($a_max, $b_max) - max($a_min, $b_min))}
}

set free [dict create]
set cells [dict create]
foreach row {band logic} {
  set y_min [expr {$row eq "band" ? $band_y : [$core yMin]}]
  set y_max [expr {$row eq "band" ? [$core yMax] : $band_y}]
  for {set column 0} {$column < $columns} {incr column} {
    set x_min [expr {[$core xMin] + $column * $column_width}]
    set x_max [expr {$x_min + $column_width}]
    set area [expr {($x_max - $x_min) * ($y_max - $y_min)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set area [expr {$area - [overlap $x_min $x_max [$box xMin] [$box xMax]] * [overlap $y_min $y_max [$box yMin] [$box yMax]]}]
    }
    dict set free [list $row $column] [expr {$area / ($dbu * $dbu)}]
    dict set cells [list $row $column] 0.0
  }
}

# CELL AREA
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set key [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set cells $key [expr {[dict get $cells $key] + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
}

# TABLE
set report [open $::env(REPORT) w]
puts $report "database $::env(DATABASE)"
puts $report [format "band from y %.1f um, %d columns of %.1f um" [expr {$band_y / $dbu}] $columns [expr {$column_width / $dbu}]]
puts $report [format "%-6s %6s %12s %12s %8s" row column free_um2 cells_um2 density]
set total_free 0.0
set total_cells 0.0
foreach key [dict keys $free] {
  lassign $key row column
  set area [dict get $free $key]
  set used [dict get $cells $key]
  set total_free [expr {$total_free + $area}]
  set total_cells [expr {$total_cells + $used}]
  puts $report [format "%-6s %6d %12.0f %12.0f %7.1f%%" $row $column $area $used [expr {$area > 0 ? 100 * $used / $area : 0}]]
}
puts $report [format "%-6s %6s %12.0f %12.0f %7.1f%%" all "" $total_free $total_cells [expr {100 * $total_cells / $total_free}]]
close $report
puts [exec cat $::env(REPORT)]
