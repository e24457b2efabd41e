set input $::env(OUT)/final.odb
set corners SS
set mode $::env(MODE)
set tree_built 1
source flow/load.tcl
read_spef $::env(OUT)/final.spef

# WORST PATHS
# Setup at the slow corner, one path per endpoint, as JSON for scripts/worst_paths.py.
report_checks -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 -format json > $::env(REPORT)
