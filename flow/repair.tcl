# Design repairs shared by the stage before detailed routing (flow/route_repair.tcl) and the ECO rounds on a routed
# database (flow/eco.tcl). Each runs on the parasitics that its stage has loaded, with the corners SS, TT and FF.
# NAME names the stage's report files.

# CLOCK LEAVES
# Sign-off holds every clock pin to ECO_CLOCK_SLEW_PS plus a margin at TT. A tree buffer whose sinks miss that
# moves to the centre of its sinks when it stands more than ECO_CLOCK_MOVE_UM from it (the tree builder left a few
# leaf buffers at their gate, far from the registers), and otherwise takes the next drive in ECO_CLOCK_BUFFERS.
proc tt_slew {pin} {
  set scenes [sta::find_scenes TT]
  set worst 0
  foreach vertex [[sta::get_port_pin_error pin $pin] vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

# The actions are found first and applied after, so that a stage can time the design before it edits it.
proc clock_leaf_actions {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PS)} continue
    if {[tt_slew $pin] <= $::env(ECO_CLOCK_SLEW_PS)} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
  }
  set ladder $::env(ECO_CLOCK_BUFFERS)
  set actions {}
  dict for {name sinks} $drivers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    set net [[$inst findITerm Y] getNet]
    set x 0
    set y 0
    set n 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr n
      }
    }
    lassign [$inst getLocation] bx by
    set x [expr {round($x / double($n))}]
    set y [expr {round($y / double($n))}]
    set distance [expr {(abs($x - $bx) + abs($y - $by)) / double([$block getDbUnitsPerMicron])}]
    set what "clock buffer $name ($master, [llength $sinks] sinks over the limit)"
    if {$distance > $::env(ECO_CLOCK_MOVE_UM)} {
      lappend actions [list $inst move [list $x $y] "$what moved [format %.1f $distance] um to its sinks"]
    } elseif {[set step [lsearch $ladder $master]] >= 0 && $step + 1 < [llength $ladder]} {
      set larger [lindex $ladder [expr {$step + 1}]]
      lappend actions [list $inst resize $larger "$what resized to $larger"]
    } else {
      lappend actions [list $inst none {} "$what left: no larger buffer in the ladder"]
    }
  }
  puts "[dict size $drivers] clock buffers with sinks over $::env(ECO_CLOCK_SLEW_PS) ps at TT"
  return $actions
}

proc apply_clock_leaf_actions {actions} {
  foreach action $actions {
    lassign $action inst kind value message
    if {$kind eq "move"} {
      $inst setPlacementStatus PLACED
      $inst setLocation {*}$value
    } elseif {$kind eq "resize"} {
      $inst setPlacementStatus PLACED
      $inst swapMaster [[ord::get_db] findMaster $value]
    }
    puts $message
  }
}

proc repair_clock_leaves {} {
  apply_clock_leaf_actions [clock_leaf_actions]
}

# TIE CELLS
# Synthesis maps each constant to one tie cell a module (hilomap -singleton), so one tie-low net reaches 129 gate
# inputs across a lane's rate unit and misses the slew limit on its routed wire (record "Full reroute of the ECO").
# Each load gets a tie cell of its own beside it.
proc repair_ties {} {
  foreach tie [list $::env(TIELO) $::env(TIEHI)] {
    lassign $tie cell port
    set ties [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
    if {![llength $ties]} continue
    repair_tie_fanout -separation $::env(ECO_TIE_SEPARATION_UM) [lindex [get_lib_pins */$cell/$port] 0]
    puts "$cell: [llength $ties] tie cells before, [llength [get_cells -hierarchical -filter "ref_name == $cell"]] after"
  }
}

# The pins over the slew limit at some corner, from the checker's report.
proc slew_violators {name} {
  set file $::env(OUT)/${name}_slew.txt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return $pins
}

# SCAN ENABLE AND WIDE NETS
# Both modes hold scan_en and test_mode by case analysis, which hides the slew on their nets (the gate clones' SE
# pins), so the cases are taken off for the design repair and the constraints read again after it.
#
# repair_design leaves some buffered nets of 40 to 90 loads spread over 50 um (RSZ-0075 on the routed wires). The
# loads of each such net with a pin within ECO_SLEW_MARGIN percent of the slew limit are split by place into groups
# of ECO_SPLIT_LOADS, and each group gets a buffer of its own at its centre. Nets that only came near the limit were
# left whole in the second ECO round and went over it on their new wires.
proc free_scan_enable {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_input_delay -clock clk 0 [get_ports {scan_en test_mode}]
}

# The nets to split, each with its loads, found by timing only: a pin within MARGIN percent of the slew limit.
proc wide_nets {name margin} {
  set wide [dict create]
  set_max_transition [expr {$::env(ECO_SLEW_LIMIT_PS) * (100 - $margin) / 100.0}] [current_design]
  set near [slew_violators $name]
  set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
  foreach pin_name $near {
    # Output ports (scan_out) are listed by name and drive one load; only pins of cells can lead to a wide net.
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set net [sta::sta_to_db_net $net]
    if {[$net getSigType] ne "CLOCK" && [llength $loads] > $::env(ECO_SPLIT_LOADS)} {
      dict set wide $net $loads
    }
  }
  return $wide
}

# The scan_en leaves with more than LIMIT loads, most of them SE pins, each with its loads.
proc scan_enable_nets {limit} {
  set enables [dict create]
  set sta_nets [dict create]
  foreach pin [get_pins */SE] {
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    dict incr enables $db_net
    dict set sta_nets $db_net $net
  }
  set found [dict create]
  dict for {db_net count} $enables {
    set loads [get_pins -of_objects [dict get $sta_nets $db_net] -filter "direction == input"]
    if {[llength $loads] > $limit && 2 * $count > [llength $loads] && [$db_net getSigType] ne "CLOCK"} {
      dict set found $db_net $loads
    }
  }
  return $found
}

proc split_wide_nets {name wide {group_loads ""}} {
  if {$group_loads eq ""} {
    set group_loads $::env(ECO_SPLIT_LOADS)
  }
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
  set split 0
  dict for {net loads} $wide {
    set placed {}
    foreach load $loads {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      lassign [$inst getLocation] x y
      lappend placed [list $y $x [$inst findITerm [get_property $load lib_pin_name]]]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {int(ceil([llength $placed] / double($group_loads)))}]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      foreach entry $group {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 0]}]
      }
      incr split
      set buffer [odb::dbInst_create $block $buffer_master ${name}_split_$split]
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_split_net_$split]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $output
      }
    }
    puts "net [$net getName]: [llength $loads] loads split into $groups groups"
  }
  puts "[dict size $wide] wide nets, $split buffers"
}

# The whole electrical repair in one session, on parasitics read from a SPEF (the ECO rounds).
proc repair_electrical {name} {
  free_scan_enable
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  split_wide_nets $name [wide_nets $name $::env(ECO_SLEW_MARGIN)]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  read_constraints func
  puts "after the design repair: [llength [slew_violators $name]] pins over the slew limit"
}
