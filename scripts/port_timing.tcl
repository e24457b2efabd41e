# Ports are grouped by their name up to the first underscore. A group without a timed path gives "none", so that a path
# that only one view has shows in the comparison.
proc port_groups {} {
  set groups [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    if {[regexp {^([^_\[]+)_} $name -> prefix]} {
      set group ${prefix}_*
    } else {
      regsub {\[.*} $name {} group
    }
    dict lappend groups [list $group $direction] $port
  }
  return $groups
}

proc worst_path {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc report_port_timing {report label} {
  dict for {key ports} [port_groups] {
    lassign $key group direction
    if {$direction eq "input"} {
      set figures {setup max hold min}
      set option -from
    } else {
      set figures {latest max earliest min}
      set option -to
    }
    foreach {figure side} $figures {
      set end [worst_path $option $ports -path_delay $side]
      if {$end eq ""} {
        set value none
      } elseif {$direction eq "input"} {
        set value [format %.1f [get_property $end slack]]
      } else {
        set value [format %.1f [sta::time_sta_ui [$end data_arrival_time]]]
      }
      puts $report [format "%-8s %-12s %-7s %-9s %10s %4d" $label $group $direction $figure $value [llength $ports]]
    }
  }
}
