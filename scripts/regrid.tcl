# Carries the bump mesh's top layer from a grid stage's database to a later one: the M9 straps, the V8 vias beneath
# them and the bump pins of the supply nets are replaced by those in GRID (scripts/grid_shapes.tcl of the new grid
# stage). Nothing below M8 is touched, and the signal layers end at M7, so the result is the database that the whole
# flow would give with the new grid, provided that the two grids agree below M9 (make regrid checks both).
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layers {M9}
set top_cuts {V8}

# OLD SHAPES
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set cut [expr {[$box getBlockVia] ne "NULL" ? [[[$via getViaParams] getCutLayer] getName] : ""}]
        if {$cut ni $top_cuts} continue
      } elseif {[[$box getTechLayer] getName] ni $top_layers} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

# NEW SHAPES
set grid [open $::env(GRID)]
set added 0
while {[gets $grid line] >= 0} {
  set kind [lindex $line 1]
  if {$kind eq "viadef"} {
    lassign $line - - name bottom cut top xcut ycut xspace yspace xbot ybot xtop ytop rows cols xorg yorg xtoff ytoff xboff yboff
    if {$cut ni $top_cuts || [$block findVia $name] ne "NULL"} continue
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut]
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize $xcut
    $params setYCutSize $ycut
    $params setXCutSpacing $xspace
    $params setYCutSpacing $yspace
    $params setXBottomEnclosure $xbot
    $params setYBottomEnclosure $ybot
    $params setXTopEnclosure $xtop
    $params setYTopEnclosure $ytop
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    $params setXOrigin $xorg
    $params setYOrigin $yorg
    $params setXTopOffset $xtoff
    $params setYTopOffset $ytoff
    $params setXBottomOffset $xboff
    $params setYBottomOffset $yboff
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
}
seek $grid 0
while {[gets $grid line] >= 0} {
  lassign $line net_name kind
  if {$net_name eq "-"} continue
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  switch $kind {
    wire {
      lassign $line - - layer x1 y1 x2 y2 shape
      if {$layer ni $top_layers} continue
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 $shape
      incr added
    }
    via {
      lassign $line - - cut name x y shape
      if {$cut ni $top_cuts} continue
      odb::dbSBox_create $swire [$block findVia $name] $x $y $shape
      incr added
    }
    bpin {
      lassign $line - - status boxes
      set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
      $bpin setPlacementStatus $status
    }
  }
}
close $grid
puts "$removed shapes removed, $added added on [join $top_layers] and [join $top_cuts]"
write_db $::env(OUTPUT)
