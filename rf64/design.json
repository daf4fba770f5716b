{
  "top": "henan_hist",
  "files": [
    "build/rf64/src/rtl/clock_gate.v",
    "build/rf64/src/rtl/synchronizer.v",
    "build/rf64/src/rtl/reset_sync.v",
    "build/rf64/src/rtl/hist_sram.v",
    "build/rf64/src/rtl/hist_intake.v",
    "build/rf64/src/rtl/hist_merge.v",
    "build/rf64/src/rtl/hist_alloc.v",
    "build/rf64/src/rtl/hist_bank_pipe.v",
    "build/rf64/src/rtl/prefix_adder.v",
    "build/rf64/src/rtl/hist_readout.v",
    "build/rf64/src/rtl/hist_ctrl.v",
    "build/rf64/src/rtl/hist_cdc.v",
    "build/rf64/src/rtl/hist_regs.v",
    "build/rf64/src/rtl/henan_hist.v"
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
      "build/rf64/src/tb/hist_model.sv",
      "build/rf64/src/tb/henan_hist_tb.sv"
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
  "model": "build/rf64/src/tb/hist_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "rf64/func.sdc"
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
