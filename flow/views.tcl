set views $::env(VIEWS)
set input $::env(OUT)/final.odb
set tree_built 1
source flow/load.tcl

# ABSTRACT
# Every layer that the block uses is blocked whole over the outline, so that the top routes nothing across it.
write_abstract_lef -bloat_occupied_layers $views/rdoq.lef

# NETLISTS
# The physical netlist keeps the taps and fillers and their supply pins, for LVS and power analysis at the top.
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $views/rdoq.v
write_verilog -include_pwr_gnd $views/rdoq_physical.v
