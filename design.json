{
  "top": "rdoq",
  "files": [
    "rtl/rdoq_sync.sv",
    "rtl/rdoq_reset_sync.sv",
    "rtl/rdoq_clock_gate.sv",
    "rtl/rdoq_sram_256x256.sv",
    "rtl/rdoq_sram_256x128.sv",
    "rtl/rdoq_sram_128x64.sv",
    "rtl/rdoq_skid.sv",
    "rtl/rdoq_cand.sv",
    "rtl/rdoq_rate.sv",
    "rtl/rdoq_trellis.sv",
    "rtl/rdoq_forward.sv",
    "rtl/rdoq_traceback.sv",
    "rtl/rdoq_coef_store.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_coef_in.sv",
    "rtl/rdoq_table_load.sv",
    "rtl/rdoq_lvl_out.sv",
    "rtl/rdoq_apb_regs.sv",
    "rtl/rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.122,
      "target_ns": 1.122
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdoq_tb",
    "files": [
      "tb/rdoq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=backpressure",
      "+test=tables",
      "+test=apb",
      "+test=descerr",
      "+test=edge",
      "+test=wrap +seed=25",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_apb +then=reset_ports",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+3",
      "+test=slices"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdoq_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func/clocks.sdc",
      "constraints/common/ports.sdc",
      "constraints/common/derate.sdc",
      "constraints/func/coef.sdc",
      "constraints/func/bins.sdc",
      "constraints/func/lvl.sdc",
      "constraints/func/apb.sdc",
      "constraints/func/scan.sdc",
      "constraints/func/reset.sdc",
      "constraints/common/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
