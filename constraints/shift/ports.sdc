# SHIFT PORTS
# Every data port is timed at 40% of the shift period against the clock of the logic behind it. Chains 0 to 10 are
# clocked by clk and chain 11 by pclk. The resets are plain inputs here, because test_mode bypasses their synchronizers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set core_inputs [get_ports {rst_n coef_valid coef_data[*] bins_valid bins_data[*] bins_last lvl_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {coef_ready bins_ready lvl_valid lvl_data[*] lvl_last lvl_cost[*] lvl_tag[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[11]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[11]}]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# CORE RESET INTO THE APB DOMAIN
# In shift mode the core reset bypasses its synchronizer, so rst_n reaches the APB domain's copy of it directly, at
# the first flop of a two-flop synchronizer (u_apb_regs.u_reset_sync). The crossing keeps the functional mode's bound
# of one core period, counted from the end of the port's 4,000 ps shift budget, which the arrival includes.
set_max_delay 5122 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
