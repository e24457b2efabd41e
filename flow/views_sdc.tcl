set mode $::env(MODE)
set input $::env(OUT)/final.odb
set tree_built 1
source flow/load.tcl

write_sdc -no_timestamp $::env(VIEWS)/rdoq_$mode.sdc
