{
  "top": "saat_slice",
  "files": [
    "rtl/saat_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_acc.sv",
    "rtl/sram_cand.sv",
    "rtl/posting_input.sv",
    "rtl/bank_crossbar.sv",
    "rtl/acc_bank.sv",
    "rtl/query_control.sv",
    "rtl/score_histogram.sv",
    "rtl/threshold_unit.sv",
    "rtl/candidate_writer.sv",
    "rtl/result_drain.sv",
    "rtl/apb_regs.sv",
    "rtl/reg_bridge.sv",
    "rtl/ring_stage.sv",
    "rtl/saat_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "saat_tb",
    "files": [
      "tb/saat_model.sv",
      "tb/saat_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=review",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=apb",
      "+test=endings",
      "+test=ring +seed=1",
      "+test=holds"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/saat_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func/clocks.sdc",
      "constraints/environment.sdc",
      "constraints/func/ports.sdc",
      "constraints/func/resets.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_postings_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
