{
  "top": "fusion_engine",
  "files": [
    "rtl/fusion_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/tie_high.sv",
    "rtl/tie_low.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/fusion_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "fab_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fusion_engine_tb",
    "files": ["model/fusion_model_pkg.sv", "tb/fusion_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/fusion_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fusion_engine.func.sdc"]},
  "goal": {"figure": "bench_lane_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Video Control Module (raster timing)", "HDMI encoder framing"]}
}
