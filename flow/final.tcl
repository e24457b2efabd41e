set input $::env(OUT)/$::env(FINAL_INPUT).odb
set tree_built 1
source flow/load.tcl

# FILL
# Every row is filled, as the layout rules expect. Plain fillers only, because they carry no metal above the rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(OUT)/final_power_grid_$net.rpt
}

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches from the database.
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUT)/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
read_spef $::env(OUT)/final.spef

# TIMING AT THE SLOW CORNER
set report $::env(OUT)/final_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
