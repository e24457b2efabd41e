set corner $::env(CORNER)
set corners $corner
set input $::env(OUT)/final.odb
set mode views
set tree_built 0
source flow/load.tcl
set_propagated_clock [all_clocks]

# The flat block is timed in a session of its own, because in the session that wrote the model the outputs read
# up to 18 ps early at SS.
read_spef $::env(VIEWS)/rdoq_$corner.spef

source scripts/port_timing.tcl
set report [open $::env(REPORT) w]
report_port_timing $report derated

# The model is written without the derates, which are left to the top, so it is also compared without them.
unset_timing_derate
report_port_timing $report nominal
close $report
