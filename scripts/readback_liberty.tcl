# MODEL UNDER ONE INSTANCE
read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design rdoq_top

# CONSTRAINTS THAT IT WAS WRITTEN FROM
read_sdc $::env(SDC_VIEWS)
set_propagated_clock [all_clocks]

# PORT TIMING
source scripts/port_timing.tcl
set report [open $::env(REPORT) w]
report_port_timing $report derated

# The same without the derates, which the model leaves to the top.
unset_timing_derate
report_port_timing $report nominal
close $report
