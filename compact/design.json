{
  "top": "henan_hist",
  "files": [
    "build/compact/src/rtl/clock_gate.v",
    "build/compact/src/rtl/synchronizer.v",
    "build/compact/src/rtl/reset_sync.v",
    "build/compact/src/rtl/hist_sram.v",
    "build/compact/src/rtl/hist_intake.v",
    "build/compact/src/rtl/hist_merge.v",
    "build/compact/src/rtl/hist_alloc.v",
    "build/compact/src/rtl/hist_bank_pipe.v",
    "build/compact/src/rtl/prefix_adder.v",
    "build/compact/src/rtl/hist_readout.v",
    "build/compact/src/rtl/hist_ctrl.v",
    "build/compact/src/rtl/hist_cdc.v",
    "build/compact/src/rtl/hist_regs.v",
    "build/compact/src/rtl/henan_hist.v"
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
      "build/compact/src/tb/hist_model.sv",
      "build/compact/src/tb/henan_hist_tb.sv"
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
  "model": "build/compact/src/tb/hist_model.sv",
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
