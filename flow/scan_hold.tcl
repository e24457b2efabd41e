set input $::env(OUT)/cts.odb
set mode shift
set corners {SS TT FF}
set tree_built 1
source flow/load.tcl

# SHIFT HOLD REPAIR
# Scan chains run straight from one flop to the next scan input, which is timed only in shift mode. This stage
# repairs their hold at every corner to SCAN_HOLD_MARGIN, and the stages after it work in functional mode.
estimate_parasitics -placement
report_worst_slack -min
repair_hold $::env(SCAN_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
set report $::env(OUT)/scan_hold_timing.txt
report_worst_slack -min > $report
report_checks -path_delay min -scenes FF -group_path_count 3 >> $report
report_design_area >> $report

write_db $::env(OUT)/scan_hold.odb
