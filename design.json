{
  "top": "ifu",
  "files": [
    "rtl/ifu_pkg.sv",
    "rtl/ifu_clock_gate.sv",
    "rtl/ifu_sync.sv",
    "rtl/ifu_reset_sync.sv",
    "rtl/ifu_sram_128x64.sv",
    "rtl/ifu_sram_64x64.sv",
    "rtl/ifu_mbist.sv",
    "rtl/ifu_predictor.sv",
    "rtl/ifu_pred_clamp.sv",
    "rtl/ifu_predecode.sv",
    "rtl/ifu_prefetch_queue.sv",
    "rtl/ifu_boundary.sv",
    "rtl/ifu_aligner.sv",
    "rtl/ifu_slot_router.sv",
    "rtl/ifu_loop_buffer.sv",
    "rtl/ifu_next_pc.sv",
    "rtl/ifu_fetch.sv",
    "rtl/ifu_ring.sv",
    "rtl/ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifu_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/ifu_model.sv",
      "tb/ifu_programs.sv",
      "tb/ifu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=redirects",
      "+test=loops",
      "+test=ready",
      "+test=updates",
      "+test=resets",
      "+test=power",
      "+test=badcut",
      "+test=ring",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ifu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "ifu_predictor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ifu/config.mk",
    "sdc": [
      "constraints/ifu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bundles_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
