{
  "top": "fusion_engine",
  "files": [
    "rtl/fusion_pkg.sv",
    "rtl/a_line_delay.sv",
    "rtl/b_line_store.sv",
    "rtl/clock_gate.sv",
    "rtl/coefficient_bank.sv",
    "rtl/control_registers.sv",
    "rtl/fusion_engine.sv",
    "rtl/horizontal_resampler.sv",
    "rtl/input_stage.sv",
    "rtl/lane.sv",
    "rtl/log_bin.sv",
    "rtl/output_stage.sv",
    "rtl/register_bridge.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_builder.sv",
    "rtl/tap_filter.sv",
    "rtl/tie_high.sv",
    "rtl/tie_low.sv",
    "rtl/vertical_filter.sv",
    "rtl/vertical_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fusion_engine_tb",
    "files": [
      "model/fusion_model_pkg.sv",
      "tb/fusion_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/fusion_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ratio1 +seed=2",
      "+test=ratio15 +seed=3",
      "+test=ratio2 +seed=4",
      "+test=ratio12 +seed=5",
      "+test=b_late +seed=6",
      "+test=b_early +seed=12",
      "+test=histogram +seed=7",
      "+test=build +seed=8",
      "+test=ahb +seed=9",
      "+test=pix_reset +seed=10",
      "+test=fab_reset +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fusion_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fusion_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Video Control Module (raster timing)",
      "HDMI encoder framing"
    ]
  }
}
