name,figure,value
rdoq,bench_lane_throughput,1.0031
rdoq,bench_mixed_throughput,0.5458
rdoq,cell_area_um2,22063.3
rdoq,core_area_um2,54650.3
rdoq,die_area_um2,55693.4
rdoq,excepted_endpoints,237
rdoq,exceptions,11
rdoq,hold_slack_ns,0.007374
rdoq,max_delays_ns,6.244
rdoq,period_ns,1.122
rdoq,power_mw,91.3543
rdoq,setup_slack_ns,0.002056
rdoq,synth_cells,120467
rdoq,timed_endpoints,102282
rdoq,wire_length_um,876422
