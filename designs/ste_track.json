{
  "top": "ste_track",
  "files": [
    "rtl/ste_clock_gate.sv",
    "rtl/ste_reset_sync.sv",
    "rtl/ste_sram_512x64.sv",
    "rtl/ste_tile_buffer.sv",
    "rtl/ste_reference.sv",
    "rtl/ste_sample_queue.sv",
    "rtl/ste_lane_feed.sv",
    "rtl/ste_lane.sv",
    "rtl/ste_divide_stage.sv",
    "rtl/ste_llr_map.sv",
    "rtl/ste_normalizer.sv",
    "rtl/ste_llr_fifo.sv",
    "rtl/ste_track.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ste_tb",
    "files": [
      "rtl/ste_sram_64x64.sv",
      "rtl/ste_volume_store.sv",
      "rtl/ste_fusion_scheduler.sv",
      "rtl/ste_fusion.sv",
      "rtl/ste_peak_search.sv",
      "rtl/ste_fit_divider.sv",
      "rtl/ste_strain.sv",
      "rtl/ste_result_stream.sv",
      "rtl/ste_estimator.sv",
      "rtl/ste_dispatcher.sv",
      "rtl/ste_axi_registers.sv",
      "rtl/ste_status.sv",
      "rtl/ste_bus_stage.sv",
      "rtl/ste_top.sv",
      "tb/ste_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lanes=6"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_track0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ste_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ste_track.sdc"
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
