kind = "block"
kit = "asap7"
cells = 104000                  # ceiling on synthesis: twice the planned 52,000

[limits]
ir_drop_pct = 2.4               # 3% at 1.25 times the peak workload's power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x128 = 2.5, fakeram7_128x64 = 1.2 }

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.122               # 891 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# PORTS

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "bins_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "lvl_*"
modes = ["func"]
output_ns = [0.0, 0.56]

# THROUGHPUT

[[goal]]
figure = "bench_lane_throughput"   # coefficients per lane per cycle, peak workload, steady state
min = 0.99

[[goal]]
figure = "bench_mixed_throughput"  # the same on a stream of every size, standard and scan, large units among small ones
min = 0.99

# OUTLINE

[[goal]]
figure = "die_area_um2"            # 298.512 x 186.570 um, from the 54% starting utilization at RTL freeze
max = 55694
