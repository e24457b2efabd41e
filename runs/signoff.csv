name,figure,value
rdoq,bench_lane_throughput,1.0031
rdoq,bench_mixed_throughput,0.5458
rdoq,cell_area_um2,22043.5
rdoq,core_area_um2,54650.3
rdoq,die_area_um2,55693.4
rdoq,excepted_endpoints,237
rdoq,exceptions,11
rdoq,hold_slack_ns,0.010984
rdoq,max_delays_ns,6.244
rdoq,period_ns,1.122
rdoq,power_mw,91.5724
rdoq,setup_slack_ns,0.013666
rdoq,synth_cells,120572
rdoq,timed_endpoints,102282
rdoq,wire_length_um,878850
