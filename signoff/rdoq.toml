include = ["signoff/rdoq.limits.toml", "signoff/rdoq.power.toml"]
design = "design.json"

[files]
synth = "build/rdoq/synth.v"
odb = "build/rdoq/final.odb"
gds = "build/rdoq/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/clocks.sdc", "constraints/common/ports.sdc", "constraints/common/derate.sdc",
       "constraints/func/coef.sdc", "constraints/func/bins.sdc", "constraints/func/lvl.sdc", "constraints/func/apb.sdc",
       "constraints/func/scan.sdc", "constraints/func/reset.sdc", "constraints/common/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/clocks.sdc", "constraints/common/ports.sdc", "constraints/common/derate.sdc",
       "constraints/shift/ports.sdc", "constraints/common/crossings.sdc"]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "coef_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "bins_ready"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "lvl_ready"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "apb_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters its own reset synchronizer, asserted asynchronously and released synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets as plain inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "request and acknowledge of the two-phase snapshot handshake, levels that toggle once per snapshot, each through a two-flop rdoq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.delay[1]"]
reason = "the core's internal reset, which the APB side sees through a two-flop rdoq_sync to refuse accesses"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot"]
reason = "the snapshot register holds still from request to acknowledge, and the APB side loads it when the synchronized request differs from its acknowledge"

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/model/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/model/fakeram7_128x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "only the ERROR register is written, by bits 1 and 0 (write one to clear); bits 31 to 2 of the APB write data have no register to go to"

# RETIMED
[[retimed]]
registers = ["u_lane_gen*.u_lane.u_forward.u_trellis.g_set*.pred_key*",
             "u_lane_gen*.u_lane.u_forward.u_trellis.g_set*.sum_key*",
             "u_lane_gen*.u_lane.u_forward.u_trellis.g_set*.first_live*",
             "u_lane_gen*.u_lane.u_forward.u_trellis.g_set*.inside_key*",
             "u_lane_gen*.u_lane.u_forward.u_trellis.pack*",
             "u_lane_gen*.u_lane.u_forward.u_trellis.best_pred*",
             "u_lane_gen*.u_lane.u_forward.u_rate.tag_lambda*",
             "u_lane_gen*.u_lane.u_forward.u_rate.tag_triple*",
             "u_lane_gen*.u_lane.u_forward.u_rate.zero_over_one_8*",
             "u_lane_gen*.u_lane.u_forward.u_rate.one_over_three_8*",
             "u_lane_gen*.u_lane.u_forward.u_rate.zero_over_three_8*",
             "u_lane_gen*.u_lane.u_forward.u_rate.product*",
             "u_lane_gen*.u_lane.u_forward.u_rate.sig_zero_product_6*",
             "u_lane_gen*.u_lane.u_forward.u_rate.sig_one_product_6*",
             "u_lane_gen*.u_lane.u_forward.u_rate.three_product_7*",
             "u_lane_gen*.u_lane.u_forward.u_rate.main_product_7*",
             "u_lane_gen*.u_lane.u_forward.u_rate.one_base_8*",
             "u_lane_gen*.u_lane.u_forward.u_rate.three_base_8*",
             "u_lane_gen*.u_lane.u_forward.u_rate.more_base_8*",
             "u_lane_gen*.u_lane.u_forward.u_cand.square_a_5*",
             "u_lane_gen*.u_lane.u_forward.u_cand.product_low_2*"]
reason = "synthesis merges equal bits of the trellis keys and the packed survivor word, and folds constant and shared bits of the rate unit's lambda products and the candidate squares into their neighbours, so these registers have no partner of the same name or a next state that the proof leaves undecided (a multiplier)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps every flop for a scan flop and stitches twelve chains after global placement"
