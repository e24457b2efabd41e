set input $::env(OUT)/final.odb
set corners $::env(CORNER)
set mode $::env(MODE)
set tree_built 1
source flow/load.tcl
read_spef $::env(OUT)/final.spef

# MACRO PATHS
# The macros have only a typical Liberty view, so every slack below is an estimate.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
if {![llength $macros] || ![llength $macro_inputs] || ![llength $macro_outputs]} {
  utl::error FLW 3 "found [llength $macros] macros, [llength $macro_inputs] inputs, [llength $macro_outputs] outputs"
}

foreach check {max min} {
  foreach {direction pins} [list to $macro_inputs through $macro_outputs] {
    sta::redirect_string_begin
    report_checks -path_delay $check -$direction $pins -group_path_count 1 -endpoint_path_count 1 -format summary
    set report [sta::redirect_string_end]
    set rows {}
    foreach {line startpoint endpoint slack} [regexp -all -inline -line {^(\S+) \([^)]*\) (\S+) \([^)]*\)\s+(-?[0-9.]+)$} $report] {
      lappend rows [list $startpoint $endpoint $slack]
    }
    # Shift mode holds scan_en at 1, which disables the scan flops' D inputs, and on the layout of record "Port
    # handshake RTL, routed" OpenSTA found no path out of a macro in that mode. Any other empty report is an error.
    if {![llength $rows] && $mode eq "shift" && $direction eq "through" && [string match "*No paths found.*" $report]} {
      puts [format "%s %s %s out of macro: no path found (scan_en at 1 disables the scan flops' D inputs)" $mode \
        $::env(CORNER) [expr {$check eq "max" ? "setup" : "hold"}]]
      continue
    }
    if {![llength $rows]} {
      puts $report
      utl::error FLW 4 "no $check path $direction a macro"
    }
    lassign [lindex [lsort -real -index 2 $rows] 0] startpoint endpoint slack
    puts [format "%s %s %s %s macro: slack %.1f ps, %s to %s" $mode $::env(CORNER) \
      [expr {$check eq "max" ? "setup" : "hold"}] [expr {$direction eq "to" ? "into" : "out of"}] \
      $slack $startpoint $endpoint]
  }
}
