{
  "top": "dcc_top",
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
    "rtl/dcc_quadrant.sv",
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
    "rtl/dcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "dcc_tb",
    "files": [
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dcc_quadrant"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dcc_top/config.mk",
    "sdc": [
      "constraints/dcc_top_func.sdc"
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
