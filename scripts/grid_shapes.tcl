# Writes every shape of the supply nets (straps, vias with their parameters, bump pins) as sorted text lines, so that
# two databases' grids can be compared with diff and a grid carried from one database to another (scripts/regrid.tcl).
read_db $::env(DATABASE)
set block [ord::get_db_block]
set lines {}
set vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 40 "no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [$box getWireShapeType]
      if {![$box isVia]} {
        lappend lines [list $net_name wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shape]
      } elseif {[$box getBlockVia] ne "NULL"} {
        set via [$box getBlockVia]
        set p [$via getViaParams]
        set cut [[$p getCutLayer] getName]
        dict set vias [$via getName] [list [[$p getBottomLayer] getName] $cut [[$p getTopLayer] getName] \
          [$p getXCutSize] [$p getYCutSize] [$p getXCutSpacing] [$p getYCutSpacing] \
          [$p getXBottomEnclosure] [$p getYBottomEnclosure] [$p getXTopEnclosure] [$p getYTopEnclosure] \
          [$p getNumCutRows] [$p getNumCutCols] [$p getXOrigin] [$p getYOrigin] \
          [$p getXTopOffset] [$p getYTopOffset] [$p getXBottomOffset] [$p getYBottomOffset]]
        lappend lines [list $net_name via $cut [$via getName] {*}[$box getViaXY] $shape]
      } else {
        set via [$box getTechVia]
        lappend lines [list $net_name techvia [[$via getBottomLayer] getName] [$via getName] {*}[$box getViaXY] $shape]
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      set boxes [lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
      lappend lines [list $net_name bpin [$bpin getPlacementStatus] [lsort $boxes]]
    }
  }
}
dict for {name params} $vias {
  lappend lines [list - viadef $name {*}$params]
}
set out [open $::env(OUTPUT) w]
puts $out [join [lsort $lines] \n]
close $out
puts "[llength $lines] grid lines written to $::env(OUTPUT)"
