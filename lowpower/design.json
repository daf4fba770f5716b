{
  "top": "henan_hist",
  "files": [
    "build/lowpower/src/rtl/clock_gate.v",
    "build/lowpower/src/rtl/synchronizer.v",
    "build/lowpower/src/rtl/reset_sync.v",
    "build/lowpower/src/rtl/hist_sram.v",
    "build/lowpower/src/rtl/hist_intake.v",
    "build/lowpower/src/rtl/hist_merge.v",
    "build/lowpower/src/rtl/hist_alloc.v",
    "build/lowpower/src/rtl/hist_bank_pipe.v",
    "build/lowpower/src/rtl/prefix_adder.v",
    "build/lowpower/src/rtl/hist_readout.v",
    "build/lowpower/src/rtl/hist_ctrl.v",
    "build/lowpower/src/rtl/hist_cdc.v",
    "build/lowpower/src/rtl/hist_regs.v",
    "build/lowpower/src/rtl/henan_hist.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "henan_hist_tb",
    "files": [
      "build/lowpower/src/tb/hist_model.sv",
      "build/lowpower/src/tb/henan_hist_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=merge +period_ns=1.0",
      "+test=counts +period_ns=1.0",
      "+test=bincount +period_ns=1.0",
      "+test=readout +period_ns=1.0",
      "+test=commands +period_ns=1.0",
      "+test=ahb +period_ns=1.0",
      "+test=reset_core +period_ns=1.0",
      "+test=reset_fabric +period_ns=1.0",
      "+test=reset_fabric +seed=3 +period_ns=1.0",
      "+test=queue_worst +period_ns=1.0",
      "+test=core_reset_flag +period_ns=1.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lowpower/src/tb/hist_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "grade/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_increments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
