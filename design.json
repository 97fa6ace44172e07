{
  "top": "quadrille_hist",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/leaf_clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/histogram_ram.sv",
    "rtl/walk_table_ram.sv",
    "rtl/queue_ram.sv",
    "rtl/event_capture.sv",
    "rtl/event_fifo.sv",
    "rtl/estimator.sv",
    "rtl/accumulator.sv",
    "rtl/hist_channel.sv",
    "rtl/channel_ctrl.sv",
    "rtl/peak_finder.sv",
    "rtl/divider.sv",
    "rtl/walk_stage.sv",
    "rtl/return_queue.sv",
    "rtl/axis_output.sv",
    "rtl/ahb_regs.sv",
    "rtl/clock_reset_ctrl.sv",
    "rtl/quadrille_hist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fe",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quadrille_hist_tb",
    "files": [
      "tb/quadrille_hist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2 +ready=full",
      "+test=hits",
      "+test=forward +fe_period_ps=900",
      "+test=review",
      "+test=bus",
      "+test=backpressure",
      "+test=reset_alone",
      "+test=reset_together +seed=3",
      "+test=reset_together +seed=4",
      "+test=reset_handshake",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/quadrille_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_events_per_fe_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}