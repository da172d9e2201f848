{
  "top": "pse",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/fill_writer.sv",
    "rtl/capture_store.sv",
    "rtl/pass_sequencer.sv",
    "rtl/class_lookup.sv",
    "rtl/repeat_counter.sv",
    "rtl/nfa_update.sv",
    "rtl/reporter.sv",
    "rtl/config_regs.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_node.sv",
    "rtl/pse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pse_tb",
    "files": [
      "tb/pse_model.sv",
      "tb/pse_stimulus.sv",
      "tb/pse_ring_link.sv",
      "tb/pse_ring_host.sv",
      "tb/pse_fill_source.sv",
      "tb/pse_report_sink.sv",
      "tb/pse_runs_function.sv",
      "tb/pse_runs_search.sv",
      "tb/pse_runs_control.sv",
      "tb/pse_runs_fill.sv",
      "tb/pse_runs_reset.sv",
      "tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=counters",
      "+test=config",
      "+test=ring",
      "+test=fill_pass",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pse_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msymbols_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
