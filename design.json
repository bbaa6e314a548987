{
  "top": "ibar_icf",
  "files": [
    "rtl/icf_pkg.sv",
    "rtl/icf_clock_gate.sv",
    "rtl/icf_cull_test.sv",
    "rtl/icf_sram_256x64.sv",
    "rtl/icf_sram_128x64.sv",
    "rtl/icf_cand_queue.sv",
    "rtl/icf_issue.sv",
    "rtl/icf_lane.sv",
    "rtl/icf_miss_tracker.sv",
    "rtl/icf_replay_queue.sv",
    "rtl/icf_fill_unit.sv",
    "rtl/icf_surv_fifo.sv",
    "rtl/icf_bist_engine.sv",
    "rtl/icf_partition.sv",
    "rtl/icf_sync.sv",
    "rtl/icf_reset_sync.sv",
    "rtl/icf_clock_mux.sv",
    "rtl/icf_shift_clock_gen.sv",
    "rtl/icf_cmd_sync.sv",
    "rtl/icf_apb_regs.sv",
    "rtl/icf_l1_unit.sv",
    "rtl/icf_bist_seq.sv",
    "rtl/icf_regfile_64x64.sv",
    "rtl/icf_broadcast_reg.sv",
    "rtl/icf_input_stage.sv",
    "rtl/icf_surv_return.sv",
    "rtl/icf_batch_group.sv",
    "rtl/icf_batch_readout.sv",
    "rtl/ibar_icf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibar_icf_tb",
    "files": [
      "tb/ibar_icf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,bypass,park_order,rate_stream_a,command_reset",
      "+test=miss",
      "+test=fill_order",
      "+test=batch_stall",
      "+test=columns,aging",
      "+test=l1_credit",
      "+test=apb_bist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icf.py",
  "macros": [
    "icf_partition",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibar_icf/config.mk",
    "sdc": [
      "constraints/ibar_icf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
