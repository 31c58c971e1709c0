{
  "top": "ste_top",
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
    "rtl/ste_track.sv",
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
    "rtl/ste_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_axi",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "clk_rfbus",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_rfbus_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ste_tb",
    "files": [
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
      "+test=workload +lanes=6",
      "+test=frames",
      "+test=stalls +seed=1",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_rfbus",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep",
      "+test=format",
      "+test=backlog"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ste_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "ste_track"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ste_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_kernel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
