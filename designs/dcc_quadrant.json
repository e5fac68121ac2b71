{
  "top": "dcc_quadrant",
  "files": [
    "rtl/dcc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/hit_queue.sv",
    "rtl/sweep_control.sv",
    "rtl/time_hold.sv",
    "rtl/bank_scheduler.sv",
    "rtl/rmw_pipeline.sv",
    "rtl/stale_flag.sv",
    "rtl/candidate_evaluator.sv",
    "rtl/event_queue.sv",
    "rtl/dcc_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.299,
      "target_ns": 7.299
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dcc_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/sync_bit.sv",
      "rtl/sram_slice.sv",
      "rtl/hit_distributor.sv",
      "rtl/stream_skid.sv",
      "rtl/seam_combiner.sv",
      "rtl/merger_queue.sv",
      "rtl/event_merger.sv",
      "rtl/event_buffer.sv",
      "rtl/event_output.sv",
      "rtl/apb_slave.sv",
      "rtl/register_file.sv",
      "rtl/dcc_top.sv",
      "tb/dcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=wrap",
      "+test=sweep",
      "+test=stall",
      "+test=random",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=full_rate",
      "+test=workload",
      "+test=capture"
    ],
    "instance": "dut.u_quadrant_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/dcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dcc_quadrant/config.mk",
    "sdc": [
      "constraints/dcc_quadrant_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "La progettazione in VHDL, Appendice B: Il componente Read Out Slice"
    ]
  }
}
