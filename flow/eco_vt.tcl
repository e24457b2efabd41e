set input $::env(OUT)/$::env(ECO_FROM).odb
set corners {SS TT FF}
set tree_built 1
source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# PARASITICS
# Each corner reads the extracted wires itself; read once, the fast corner's hold was off by several ps.
foreach corner $corners {
  read_spef -corner $corner $::env(OUT)/$::env(ECO_SPEF)
}
set report $::env(OUT)/$::env(ECO_NAME)_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report

# A Vt twin has the same footprint and pins, so a swap keeps every wire and needs no routing. Scan flip-flops may
# swap although SDF* is kept from synthesis by the dont-use list; clock gates, latches and the other flip-flops keep
# their flavour. Hold buffers swap only where the caller allows them (the slew step).
proc twin {inst vt {hold_buffers 0}} {
  set ref [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $ref -> base]} {
    return NULL
  }
  if {[regexp {^(DFF|ICG|DHL|DLL)} $base]} {
    return NULL
  }
  set name ${base}_ASAP7_75t_$vt
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name] && ![string match SDFH* $base] \
          && !($hold_buffers && [string match $::env(HOLD_BUFFERS) $name])} {
      return NULL
    }
  }
  set master [$::db findMaster $name]
  if {$master eq "NULL" || $master eq [$inst getMaster]} {
    return NULL
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    return NULL
  }
  return $master
}

proc path_cells {min_max slack_max} {
  set cells {}
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $slack_max] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Swaps the cell to the master and keeps the swap only if the condition, read in the caller after the swap, holds.
proc swap_if {inst master condition} {
  set old [$inst getMaster]
  $inst swapMaster $master
  if {[uplevel 1 [list expr $condition]]} {
    return 1
  }
  $inst swapMaster $old
  return 0
}

# The hold slack of a pin or port, found by name, since a swap may renew the objects of the swapped cell's pins.
proc endpoint_hold {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  return [get_property $object slack_min]
}

proc hold_tns {} {
  return [sta::total_negative_slack_cmd min]
}

# SLEW
# The driver of every net with a pin within ECO_SLEW_MARGIN percent of its slew limit at some corner takes SLVT, the
# strongest drive of its footprint, unless hold gets worse. The case analysis on scan_en and test_mode is taken off
# for the count, as in the ECO stage, so that the gate clones' SE pins are seen. A hold buffer is a driver too: the
# release layout's worst slew pin was a hold buffer's output (HB4xp67 RVT, 348.5 ps at SS; record "Single-route
# flow"). Its twin is faster, so it is kept only if the worst hold slack stays at least ECO_HOLD_MARGIN or, where it
# is below that already, does not fall.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk 0 [get_ports {scan_en test_mode}]
set_max_transition [expr {$::env(ECO_SLEW_LIMIT_PS) * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}] [current_design]
set drivers {}
report_check_types -max_slew -violators > $::env(OUT)/$::env(ECO_NAME)_slew.txt
set stream [open $::env(OUT)/$::env(ECO_NAME)_slew.txt]
foreach line [split [read $stream] \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  if {[$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ni $drivers} {
      lappend drivers [$iterm getInst]
    }
  }
}
close $stream
read_constraints func
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
set stronger 0
foreach inst $drivers {
  set master [twin $inst SL 1]
  if {$master eq "NULL"} continue
  set before [hold_tns]
  set worst_hold [sta::worst_slack_cmd min]
  if {[swap_if $inst $master {[hold_tns] >= $before && [sta::worst_slack_cmd min] >= min($worst_hold, $hold_margin)}]} {
    incr stronger
  }
}
puts "[llength $drivers] drivers of nets near the slew limit, $stronger of them to SLVT"
set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]

# SETUP
# Cells on setup paths with less than ECO_SETUP_MARGIN of slack take SLVT, unless the swap makes hold worse anywhere.
# find_timing_paths reads the margin in the constraints' unit (ps), the slack commands give seconds. In the ECO
# rounds' swaps the margin went to find_timing_paths in seconds, so only failing paths were taken.
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set faster 0
set refused 0
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  set swapped 0
  foreach inst [path_cells max $::env(ECO_SETUP_MARGIN)] {
    set master [twin $inst SL]
    if {$master eq "NULL"} continue
    set before [hold_tns]
    if {[swap_if $inst $master {[hold_tns] >= $before}]} {
      incr swapped
    } else {
      incr refused
    }
  }
  incr faster $swapped
  if {!$swapped} break
}

# CAPTURE CLOCK STEP
# A setup path that the swaps leave failing may end at a clock gate, which takes its clock from the gate tree, some
# 100 ps ahead of the register that launches into it (record "Capture clock step"). The buffers of its capture clock
# step to a slower flavour, from the leaf buffer up and one flavour at a time, until the endpoint passes. A step stays
# only if the endpoint's setup slack rises, the setup TNS does not fall, no hold path fails, the stepped buffer's
# sinks stay within ECO_CLOCK_SLEW_PS, and the clock's latest arrival and skew stay ECO_SKEW_MARGIN_PS inside the
# specification's insertion delay and skew. A slower buffer only delays its sinks, so the earliest arrival never falls.
set clock_sinks [concat [all_registers -edge_triggered -clock_pins -clock clk] \
                   [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
proc clock_span {} {
  set latest 0
  set earliest 1e9
  foreach pin $::clock_sinks {
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [list $latest $earliest]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $net
    }
  }
  return NULL
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sink_slew {buffer} {
  set worst 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc clock_fits {buffer} {
  lassign [clock_span] latest earliest
  return [expr {$latest <= $::env(CLOCK_INSERTION_PS) - $::env(ECO_SKEW_MARGIN_PS)
                && $latest - $earliest <= $::env(CLOCK_SKEW_PS) - $::env(ECO_SKEW_MARGIN_PS)
                && [sink_slew $buffer] <= $::env(ECO_CLOCK_SLEW_PS)}]
}

set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  lappend failing [get_full_name [get_property $path endpoint]]
}
set clock_steps 0
foreach endpoint $failing {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} continue
  set buffer [clock_driver [clock_input [sta::sta_to_db_inst [get_cells -of_objects $pin]]]]
  while {$buffer ne "NULL" && [get_property [get_pins $endpoint] slack_max] < 0} {
    regexp {_(R|L|SL)$} [[$buffer getMaster] getName] -> flavour
    foreach vt [dict get {SL {L R} L R R {}} $flavour] {
      set master [twin $buffer $vt]
      if {$master eq "NULL"} continue
      set slack [get_property [get_pins $endpoint] slack_max]
      set tns [sta::total_negative_slack_cmd max]
      set hold [sta::worst_slack_cmd min]
      set old [[$buffer getMaster] getName]
      if {[swap_if $buffer $master {[get_property [get_pins $endpoint] slack_max] > $slack
                                    && [sta::total_negative_slack_cmd max] >= $tns
                                    && [sta::worst_slack_cmd min] >= min($hold, 0)
                                    && [clock_fits $buffer]}]} {
        incr clock_steps
        puts "capture clock step at $endpoint: [$buffer getName] $old to [$master getName], slack\
              [format %.2f $slack] to [format %.2f [get_property [get_pins $endpoint] slack_max]] ps"
      }
    }
    set buffer [clock_driver [clock_input $buffer]]
  }
}
lassign [clock_span] latest earliest
puts "[llength $failing] failing setup endpoints, $clock_steps capture clock steps, clock latest\
      [format %.1f $latest] ps, earliest [format %.1f $earliest] ps"

# HOLD
# Cells on hold paths with less than ECO_HOLD_MARGIN of slack at some corner step to a slower flavour, one flavour at
# a time. A step stays only if it raises the hold slack of its path's endpoint, the worst hold slack does not fall,
# and the worst setup slack stays at least ECO_SETUP_MARGIN or, where it is below that already, does not fall. The
# layout of record "Level buffers and band trim" passed hold at FF by 0.012 ps on a scan path from a flip-flop
# straight to the next one's SI pin, and that flip-flop is the only cell of the path.
set slower 0
# A swap retimes the design and frees the paths found before it, so every path's endpoint and cells are read first.
set hold_paths {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $::env(ECO_HOLD_MARGIN)] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  lappend hold_paths [list [get_full_name [get_property $path endpoint]] $cells]
}
foreach hold_path $hold_paths {
  lassign $hold_path endpoint cells
  foreach inst $cells {
    foreach vt {L R} {
      set master [twin $inst $vt]
      if {$master eq "NULL"} continue
      set setup [sta::worst_slack_cmd max]
      set hold [sta::worst_slack_cmd min]
      set slack [endpoint_hold $endpoint]
      if {[swap_if $inst $master {[sta::worst_slack_cmd max] >= min($setup, $setup_margin)
                                  && [sta::worst_slack_cmd min] >= $hold
                                  && [endpoint_hold $endpoint] > $slack}]} {
        incr slower
      }
    }
  }
}
puts "[llength $hold_paths] hold paths under $::env(ECO_HOLD_MARGIN) ps"
report_worst_slack -min -digits 4

puts "$faster cells to SLVT for setup ($refused refused for hold), $slower steps to a slower flavour for hold"
report_worst_slack -max >> $report
report_worst_slack -min >> $report
write_db $::env(OUT)/$::env(ECO_NAME).odb
