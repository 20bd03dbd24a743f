{
  "top": "ifu_predictor",
  "files": [
    "rtl/ifu_clock_gate.sv",
    "rtl/ifu_sram_128x64.sv",
    "rtl/ifu_mbist.sv",
    "rtl/ifu_predictor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ifu_tb",
    "files": [
      "rtl/ifu_pkg.sv",
      "rtl/ifu_sync.sv",
      "rtl/ifu_reset_sync.sv",
      "rtl/ifu_sram_64x64.sv",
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
      "rtl/ifu.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/ifu_model.sv",
      "tb/ifu_programs.sv",
      "tb/ifu_tb.sv"
    ],
    "instance": "dut.u_predictor",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ifu_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ifu_predictor/config.mk",
    "sdc": [
      "constraints/ifu_predictor.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
