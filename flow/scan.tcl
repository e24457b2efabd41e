set input $::env(OUT)/place.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return NULL
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The single buffer behind a port, if the port buffers placed one.
proc port_buffer {net} {
  set terms [loads $net]
  if {[llength $terms] == 1 && [regexp {^BUF} [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    return [[lindex $terms 0] getInst]
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root_walk {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    if {[string match *BTerm* $source]} {
      return [$source getName]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[input_of $inst] getNet]
    } else {
      return ""
    }
  }
}

# Clock nets have thousands of sinks, so each net's root is found once.
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  if {![dict exists $clock_roots $net]} {
    dict set clock_roots $net [clock_root_walk $net]
  }
  return [dict get $clock_roots $net]
}

# The clock domains of the flops and macros in the combinational fan-in of a net, remembered per net.
set fan_in_domains [dict create]
proc net_domains {net} {
  global fan_in_domains
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $fan_in_domains $net]} {
    return [dict get $fan_in_domains $net]
  }
  dict set fan_in_domains $net {}
  set domains {}
  set source [driver $net]
  if {$source ne "NULL" && ![string match *BTerm* $source]} {
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
      set domains [list [clock_root [[$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]] getNet]]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend domains {*}[net_domains [$iterm getNet]]
        }
      }
      set domains [lsort -unique $domains]
    }
  }
  dict set fan_in_domains $net $domains
  return $domains
}

# True when a flop or macro of another clock domain reaches the D pin.
proc foreign_fed {inst domain} {
  foreach other [net_domains [[$inst findITerm D] getNet]] {
    if {$other ne $domain} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_buffer {name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] $name]
  place_near $inst $location
  return $inst
}

# The scan flop has two pins more than the plain one, so it takes the plain flop's place, nets and name.
proc replace_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $master "${name}_scan"]
  $scan setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $scan setLocation $x $y
  $scan setPlacementStatus [$inst getPlacementStatus]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  return $scan
}

# SCAN SWAP
# Every plain flop becomes the scan flop of the same drive and threshold. With SE low the scan flop's QN is the plain
# flop's, so function is unchanged. The reset synchronizers' flops have an asynchronous reset and stay as they are.
set domains [dict create]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set inst [replace_flop $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  incr swapped
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    utl::error FLW 41 "[$inst getName] is clocked by no clock port"
  }
  dict lappend domains $root $inst
}
puts "scan flops: $swapped, clk [llength [dict get $domains clk]], pclk [llength [dict get $domains pclk]]"

# SYNCHRONIZERS
# A flop fed from another domain whose output, through buffers and inverters, reaches just one flop is a
# synchronizer's first stage. That second stage must follow it in the chain, so that the first stage feeds nothing
# else. No chain may end on any flop fed from another domain.
set followed_by [dict create]
set follows [dict create]
set foreign [dict create]
foreach domain {clk pclk} {
  foreach inst [dict get $domains $domain] {
    if {![foreign_fed $inst $domain]} continue
    dict set foreign $inst 1
    set next ""
    set terms [loads [[$inst findITerm QN] getNet]]
    while {[llength $terms] == 1} {
      set load [[lindex $terms 0] getInst]
      if {![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        set next $load
        break
      }
      set terms [loads [[output_of $load] getNet]]
    }
    if {$next ne "" && [string match SDF* [[$next getMaster] getName]]} {
      dict set followed_by $inst $next
      dict set follows $next $inst
    }
  }
}
puts "flops fed from the other domain: [dict size $foreign], synchronizer first stages: [dict size $followed_by]"

# CHAIN ORDER
# Units are single flops or synchronizer pairs. The core domain is cut into vertical strips of equal flop count, one a
# chain, and each chain runs up the west half of its strip and down the east half, so that both ends lie on the south
# edge beside the scan ports.
proc units_of {insts} {
  upvar followed_by followed_by follows follows
  set units {}
  foreach inst $insts {
    if {[dict exists $follows $inst]} continue
    set members [list $inst]
    if {[dict exists $followed_by $inst]} {
      lappend members [dict get $followed_by $inst]
    }
    lappend units [list {*}[centre $inst] $members]
  }
  return $units
}

# A chain may not end on a flop fed from another domain, so the nearest unit before it that ends on a flop of its own
# domain moves to the end. The APB chain has runs of such flops where the core's snapshot is captured.
proc chain_end {units} {
  upvar foreign foreign
  for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $foreign [lindex $units $index 2 end]]} break
  }
  if {$index < 0} {
    utl::error FLW 30 "every flop of a chain is fed from another domain"
  }
  return [concat [lreplace $units $index $index] [list [lindex $units $index]]]
}

proc u_order {units} {
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  return [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
}

set chains {}
set core_units [lsort -integer -index 0 [units_of [dict get $domains clk]]]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_flops [llength [dict get $domains clk]]
set taken 0
set strip {}
foreach unit $core_units {
  lappend strip $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= round(double($core_flops) * ([llength $chains] + 1) / $core_chains)} {
    lappend chains [chain_end [u_order $strip]]
    set strip {}
  }
}
if {[llength $strip]} {
  lappend chains [chain_end [u_order $strip]]
}
lappend chains [chain_end [u_order [units_of [dict get $domains pclk]]]]
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  utl::error FLW 43 "[llength $chains] chains built, $::env(SCAN_CHAINS) wanted"
}

# STITCHING
# SDFH has only QN, so every stage inverts. A chain's scan_in and scan_out are buffered at its ends.
set scan_enable [[output_of [port_buffer [[$block findBTerm scan_en] getNet]]] getNet]
set record [open $::env(OUT)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops {}
  foreach unit [lindex $chains $chain] {
    lappend flops {*}[lindex $unit 2]
  }
  puts $record "chain $chain [expr {$chain < $core_chains ? "clk" : "pclk"}] [llength $flops]"

  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [port_buffer $port_net]
  if {$buffer eq "NULL"} {
    set buffer [new_buffer "scan_in_buffer_$chain" [centre [lindex $flops 0]]]
    [input_of $buffer] connect $port_net
  }
  set previous [[output_of $buffer] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [output_of $buffer] connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
    puts $record "  [$flop getName]"
  }

  # The RTL ties scan_out low. The port moves to a net of its own, and a port buffer left without loads goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $port_net
  if {[llength [loads $old_net]] == 0 && [llength [$old_net getBTerms]] == 0} {
    set source [driver $old_net]
    if {$source ne "NULL" && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$source getInst]
    }
    odb::dbNet_destroy $old_net
  }
  set buffer [new_buffer "scan_out_buffer_$chain" [centre [lindex $flops end]]]
  [input_of $buffer] connect $previous
  # The run from the chain's last flop to the pin (up to 234 um on the release layout) ends on a port buffer at the
  # pin, as the other outputs do. Ended on the port itself it had no slew limit that repair_design would see, and the
  # hand-off timing model, whose output arc is the driver's own table with the wire's capacitance on its pin, read
  # the scan_* outputs up to 15.8 ps early (record "Slew margin, tree trim and scan port buffers", section
  # "Timing models of the scan outputs").
  set run [odb::dbNet_create $block "scan_out_run_$chain"]
  [output_of $buffer] connect $run
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] "scan_out_port_buffer_$chain"]
  place_near $port_buffer [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  [input_of $port_buffer] connect $run
  [output_of $port_buffer] connect $port_net
}
close $record
global_connect

# SCAN ENABLE TREE
# Shift holds scan_en by case analysis, so its fanout is repaired here with the case taken off for this session only.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
estimate_parasitics -placement
repair_design

write_db $::env(OUT)/scan.odb
