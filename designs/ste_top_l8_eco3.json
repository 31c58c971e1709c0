{
  "top": "ste_top",
  "files": [
    "build/l8/eco3/src/rtl/ste_clock_gate.sv",
    "build/l8/eco3/src/rtl/ste_reset_sync.sv",
    "build/l8/eco3/src/rtl/ste_sram_512x64.sv",
    "build/l8/eco3/src/rtl/ste_tile_buffer.sv",
    "build/l8/eco3/src/rtl/ste_reference.sv",
    "build/l8/eco3/src/rtl/ste_sample_queue.sv",
    "build/l8/eco3/src/rtl/ste_lane_feed.sv",
    "build/l8/eco3/src/rtl/ste_lane.sv",
    "build/l8/eco3/src/rtl/ste_divide_stage.sv",
    "build/l8/eco3/src/rtl/ste_llr_map.sv",
    "build/l8/eco3/src/rtl/ste_normalizer.sv",
    "build/l8/eco3/src/rtl/ste_llr_fifo.sv",
    "build/l8/eco3/src/rtl/ste_track.sv",
    "build/l8/eco3/src/rtl/ste_sram_64x64.sv",
    "build/l8/eco3/src/rtl/ste_volume_store.sv",
    "build/l8/eco3/src/rtl/ste_fusion_scheduler.sv",
    "build/l8/eco3/src/rtl/ste_fusion.sv",
    "build/l8/eco3/src/rtl/ste_peak_search.sv",
    "build/l8/eco3/src/rtl/ste_fit_divider.sv",
    "build/l8/eco3/src/rtl/ste_strain.sv",
    "build/l8/eco3/src/rtl/ste_result_stream.sv",
    "build/l8/eco3/src/rtl/ste_estimator.sv",
    "build/l8/eco3/src/rtl/ste_dispatcher.sv",
    "build/l8/eco3/src/rtl/ste_axi_registers.sv",
    "build/l8/eco3/src/rtl/ste_status.sv",
    "build/l8/eco3/src/rtl/ste_bus_stage.sv",
    "build/l8/eco3/src/rtl/ste_top.sv"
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
      "build/l8/eco3/src/tb/ste_tb.sv"
    ],
    "inc": [
      "build/l8/eco3/src/tb"
    ],
    "data": [
      "tests/cases/eco3"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lanes=8",
      "+test=frames +lanes=8",
      "+test=stalls +seed=1 +lanes=8",
      "+test=axi +lanes=8",
      "+test=reset_core +lanes=8",
      "+test=reset_axi +lanes=8",
      "+test=reset_rfbus +lanes=8",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+5 +lanes=8",
      "+test=reset_sweep +lanes=8",
      "+test=format +lanes=8",
      "+test=backlog +lanes=8",
      "+test=result_stall +lanes=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/l8/eco3/src/model/ste_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "ste_track_l8"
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
