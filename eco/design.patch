diff --git a/design.json b/design.json
index b852a7a..3d6f2ec 100644
--- a/design.json
+++ b/design.json
@@ -1,30 +1,28 @@
 {
   "top": "fusion_engine",
   "files": [
-    "rtl/fusion_pkg.sv",
-    "rtl/a_line_delay.sv",
-    "rtl/b_line_store.sv",
-    "rtl/clock_gate.sv",
-    "rtl/coefficient_bank.sv",
-    "rtl/control_registers.sv",
-    "rtl/fusion_engine.sv",
-    "rtl/horizontal_resampler.sv",
-    "rtl/input_stage.sv",
-    "rtl/lane.sv",
-    "rtl/log_bin.sv",
-    "rtl/output_stage.sv",
-    "rtl/register_bridge.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sram_256x16.sv",
-    "rtl/sram_2p_512x32.sv",
-    "rtl/sram_512x64.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/table_builder.sv",
-    "rtl/tap_filter.sv",
-    "rtl/tie_high.sv",
-    "rtl/tie_low.sv",
-    "rtl/vertical_filter.sv",
-    "rtl/vertical_window.sv"
+    "build/respin/src/rtl/fusion_pkg.sv",
+    "build/respin/src/rtl/a_line_delay.sv",
+    "build/respin/src/rtl/b_line_store.sv",
+    "build/respin/src/rtl/clock_gate.sv",
+    "build/respin/src/rtl/coefficient_bank.sv",
+    "build/respin/src/rtl/control_registers.sv",
+    "build/respin/src/rtl/fusion_engine.sv",
+    "build/respin/src/rtl/horizontal_resampler.sv",
+    "build/respin/src/rtl/input_stage.sv",
+    "build/respin/src/rtl/lane.sv",
+    "build/respin/src/rtl/log_bin.sv",
+    "build/respin/src/rtl/output_stage.sv",
+    "build/respin/src/rtl/register_bridge.sv",
+    "build/respin/src/rtl/reset_sync.sv",
+    "build/respin/src/rtl/sram_256x16.sv",
+    "build/respin/src/rtl/sram_2p_512x32.sv",
+    "build/respin/src/rtl/sram_512x64.sv",
+    "build/respin/src/rtl/sync_2ff.sv",
+    "build/respin/src/rtl/table_builder.sv",
+    "build/respin/src/rtl/tap_filter.sv",
+    "build/respin/src/rtl/vertical_filter.sv",
+    "build/respin/src/rtl/vertical_window.sv"
   ],
   "inc": [],
   "clocks": [
@@ -54,10 +52,10 @@
   "bench": {
     "top": "fusion_engine_tb",
     "files": [
-      "model/fusion_model_pkg.sv",
-      "tb/fusion_tb_pkg.sv",
-      "tb/ahb_master.sv",
-      "tb/fusion_engine_tb.sv"
+      "build/respin/src/model/fusion_model_pkg.sv",
+      "build/respin/src/tb/fusion_tb_pkg.sv",
+      "build/respin/src/tb/ahb_master.sv",
+      "build/respin/src/tb/fusion_engine_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -69,7 +67,7 @@
       "+test=ratio2 +seed=4",
       "+test=ratio12 +seed=5",
       "+test=b_late +seed=6",
-      "+test=b_early +seed=12",
+      "+test=saturation +seed=12",
       "+test=histogram +seed=7",
       "+test=build +seed=8",
       "+test=ahb +seed=9",
@@ -78,7 +76,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/fusion_model_pkg.sv",
+  "model": "build/respin/src/model/fusion_model_pkg.sv",
   "macros": [
     "RM_IHPSG13_1P_512x64_c2_bm_bist",
     "RM_IHPSG13_2P_512x32_c2_bm_bist",
