set corner $::env(CORNER)
set views $::env(VIEWS)
set corners $corner
set input $::env(OUT)/final.odb
set mode views
set tree_built 0
source flow/load.tcl

# The views constraints leave the ports' delays on the clock edge at the clock port, because the timing model has no
# register pin to refer them to. The tree is built, so the clocks are propagated here.
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so the three corners get the same RC and differ in their cells.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/rdoq_$corner.spef
read_spef $views/rdoq_$corner.spef

# TIMING MODEL
# The model is written before anything else is timed. Written after a timing report, its clock-to-output arcs came
# out 8 to 13 ps late at SS.
write_timing_model -library_name rdoq_$corner -cell_name rdoq $views/rdoq_$corner.lib
