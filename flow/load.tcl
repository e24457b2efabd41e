# LIBRARIES
suppress_message STA 1212
foreach lef $::env(LEFS) {
  read_lef $lef
}
# Stages that repair hold load the slow and the fast corner. The macros have one view, which serves every corner.
if {![info exists corners]} {
  set corners SS
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIBS_$corners) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# DESIGN
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_verilog $input
  link_design rdoq
}

# CONSTRAINTS
# A name that matches nothing stops the flow, so that no constraint silently covers nothing. The stages after the
# clock tree read the files again once it is built, so that port budgets follow the tree.
proc read_constraints {mode} {
  foreach sdc $::env(SDC_[string toupper $mode]) {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    foreach unmatched [regexp -all -inline {\[WARNING STA-0(?:3[4-6]\d|47\d)\][^\n]*} $messages] {
      utl::error FLW 1 "$sdc: $unmatched"
    }
  }
}
if {![info exists mode]} {
  set mode func
}
set ::clock_tree_built [expr {[info exists tree_built] && $tree_built}]
read_constraints $mode

# Every endpoint and port must be timed. The asynchronous inputs are bounded by set_max_delay instead of an input delay.
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks -multiple_clock }
  set findings {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match *set_input_delay* $section] && $name in $::env(ASYNC_INPUTS)} continue
    lappend findings "$section $name"
  }
  if {[llength $findings]} {
    puts $report
    utl::error FLW 2 "check_setup: [lindex $findings 0]"
  }
}

# PARASITICS
# M8 and M9 carry only the grid, and get the extraction rules' resistance so that drop analysis can run.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# CELLS
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells */$pattern]
}
set_thread_count $::env(THREADS)

# The kit's hold buffers fall under the low-drive rule, but they give hold repair several times a small buffer's delay
# each, so they are freed for that repair alone. With plain buffers only, repair after the first tree stopped 31 ps
# short at FF after 4,255 buffers.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells */$::env(HOLD_BUFFERS)]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells */$::env(HOLD_BUFFERS)]
}
