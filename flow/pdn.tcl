set input $::env(OUT)/floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUMP MAP
set bumps {}
set map [open $::env(BUMP_MAP)]
gets $map
while {[gets $map line] >= 0} {
  lassign [split $line ,] name net x y
  lappend bumps [list $name $net $x $y]
}
close $map
set columns [lsort -real -unique [lmap bump $bumps {lindex $bump 2}]]
set rows [lsort -real -unique [lmap bump $bumps {lindex $bump 3}]]
set bump_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over the whole core including the macro band, then M7.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -spacing $::env(M5_SPACING) -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_WIDTH) -spacing $::env(M6_SPACING) -pitch $::env(M6_PITCH) -offset $::env(M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(M7_WIDTH) -spacing $::env(M7_SPACING) -pitch $::env(M7_PITCH) -offset $::env(M7_OFFSET)

# BUMP MESH
# M8 and M9 carry power only and run in VDD and VSS pairs, centred on every bump row and column and at even fractions
# of the bump pitch between them, so that each bump lands on a strap of its own net. A strap's offset is that of its
# centre line from the core's corner.
set core [$block getCoreArea]
foreach {layer first origin} [list M8 [lindex $rows 0] [$core yMin] M9 [lindex $columns 0] [$core xMin]] {
  set width $::env(${layer}_WIDTH)
  set spacing $::env(${layer}_SPACING)
  set pitch [expr {$bump_pitch / $::env(${layer}_PAIRS_PER_BUMP)}]
  set offset [expr {fmod($first - $origin / double($dbu) - ($width + $spacing) / 2 + $pitch, $pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -starts_with POWER
}

# VIAS
# The cut pitches on V6 and V8 keep pdngen's via arrays within the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The macros' supply pins run on M4 and are joined by the core M5 straps that cross them.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -halo [lrepeat 4 $::env(MACRO_HALO)] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -skip_trim

# BUMP PINS
# Each bump becomes a pin on the M9 straps of its net under the bump pad, one box a strap.
set layer [[ord::get_db_tech] findLayer M9]
set half_pad [expr {$::env(BUMP_PAD) / 2.0}]
foreach bump $bumps {
  lassign $bump name net_name x y
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set left [expr {round(($x - $half_pad) * $dbu)}]
  set right [expr {round(($x + $half_pad) * $dbu)}]
  set low [expr {round(($y - $half_pad) * $dbu)}]
  set high [expr {round(($y + $half_pad) * $dbu)}]
  set landings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMin] > $y * $dbu || [$box yMax] < $y * $dbu} continue
      lappend landings [list [expr {max([$box xMin], $left)}] [expr {max([$box yMin], $low)}] \
        [expr {min([$box xMax], $right)}] [expr {min([$box yMax], $high)}]]
    }
  }
  if {![llength $landings]} {
    utl::error FLW 20 "bump $name has no $net_name strap on M9 beneath it"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach landing $landings {
    odb::dbBox_create $bpin $layer {*}$landing
  }
  $bpin setPlacementStatus FIRM
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 21 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

write_db $::env(OUT)/pdn.odb
