diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index 37f8a23..9bf9739 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -29,6 +29,7 @@ module control_registers #(
   input  logic                frame_begin,
   input  logic                frame_end,
   input  logic                window_miss,
+  input  logic                saturation_event,
   input  logic                loops_empty,
   output logic                frame_count,
   output logic                frame_class_zero,
@@ -217,17 +218,14 @@ module control_registers #(
     if (!rst_n) begin
       window_miss_flag <= 1'b0;
       build_overlap_flag <= 1'b0;
+      saturation_flag <= 1'b0;
     end else begin
       window_miss_flag <= window_miss | (window_miss_flag & ~(status_write & reg_wdata[8]));
       build_overlap_flag <= (frame_begin & build_active) | (build_overlap_flag & ~(status_write & reg_wdata[9]));
+      saturation_flag <= saturation_event | (saturation_flag & ~(status_write & reg_wdata[10]));
     end
   end
 
-  // respin provision: a metal change rewires this bit to the saturation flag
-  tie_low u_saturation_tie (
-    .value (saturation_flag)
-  );
-
   // geometry
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/fusion_engine.sv b/rtl/fusion_engine.sv
index 551665c..5a48cd6 100644
--- a/rtl/fusion_engine.sv
+++ b/rtl/fusion_engine.sv
@@ -89,6 +89,7 @@ module fusion_engine #(
   logic                frame_end;
   logic                window_miss;
   logic [LANES-1:0]    loop_empty;
+  logic [LANES-1:0]    lane_saturation;
   logic                frame_count;
   logic                frame_class_zero;
   logic                build_start;
@@ -223,6 +224,7 @@ module fusion_engine #(
     .frame_begin      (frame_begin),
     .frame_end        (frame_end),
     .window_miss      (window_miss),
+    .saturation_event (|lane_saturation),
     .loops_empty      (&loop_empty),
     .frame_count      (frame_count),
     .frame_class_zero (frame_class_zero),
@@ -390,6 +392,7 @@ module fusion_engine #(
       .class_zero        (frame_class_zero),
       .pix_class         (lane_class[4*i +: 4]),
       .loop_empty        (loop_empty[i]),
+      .saturation        (lane_saturation[i]),
       .build_read        (build_read),
       .build_read_addr   (build_read_addr),
       .build_read_data   (build_read_data[32*i +: 32]),
diff --git a/rtl/lane.sv b/rtl/lane.sv
index 6d5591d..cbf3e08 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -14,6 +14,7 @@ module lane #(
   input  logic        class_zero,
   output logic [3:0]  pix_class,
   output logic        loop_empty,
+  output logic        saturation,
   input  logic        build_read,
   input  logic [8:0]  build_read_addr,
   output logic [31:0] build_read_data,
@@ -172,11 +173,9 @@ module lane #(
 
   assign count_value = joint3[0] ? current_word[31:16] : current_word[15:0];
 
-  // respin provision: the increment is a separate kept net, so that an all-ones
-  // detect of count_value can replace the tie cell for saturating counts
-  tie_high u_increment_tie (
-    .value (count_increment)
-  );
+  // counts saturate at all ones
+  assign count_increment = ~&count_value;
+  assign saturation = count[3] & (&count_value);
 
   assign count_next = count_value + {15'd0, count_increment};
   assign update_next = joint3[0] ? {count_next, current_word[15:0]} : {current_word[31:16], count_next};
diff --git a/rtl/tie_high.sv a/rtl/tie_high.sv
deleted file mode 100644
index db99800..0000000
--- a/rtl/tie_high.sv
+++ /dev/null
@@ -1,9 +0,0 @@
-module tie_high (
-  output logic value
-);
-
-  sg13g2_tiehi u_cell (
-    .L_HI (value)
-  );
-
-endmodule
diff --git a/rtl/tie_low.sv a/rtl/tie_low.sv
deleted file mode 100644
index 7d2b68b..0000000
--- a/rtl/tie_low.sv
+++ /dev/null
@@ -1,9 +0,0 @@
-module tie_low (
-  output logic value
-);
-
-  sg13g2_tielo u_cell (
-    .L_LO (value)
-  );
-
-endmodule
