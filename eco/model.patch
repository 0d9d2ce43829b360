diff --git a/model/fusion_model_pkg.sv b/model/fusion_model_pkg.sv
index e14f7dd..876bfba 100644
--- a/model/fusion_model_pkg.sv
+++ b/model/fusion_model_pkg.sv
@@ -40,6 +40,7 @@ package fusion_model_pkg;
   localparam int STATUS_FRAME_ACTIVE = 3;
   localparam int STATUS_WINDOW_MISS = 8;
   localparam int STATUS_BUILD_OVERLAP = 9;
+  localparam int STATUS_SATURATION = 10;
   localparam int CONTROL_ACCUMULATE = 0;
   localparam int CONTROL_BUILD = 1;
   localparam int CONTROL_CLEAR = 2;
@@ -118,8 +119,10 @@ package fusion_model_pkg;
     return int'((longint'(word) * 65536) / longint'(step_x));
   endfunction
 
+  // revision 0 is the base, revision 1 the respin with saturating counts and STATUS.SATURATION
   class fusion_model;
 
+    int revision;
     int a_width;
     int a_height;
     int b_width;
@@ -135,11 +138,13 @@ package fusion_model_pkg;
     int requested_accumulate;
     int clear_readback;
     int accumulating;
+    bit saturation;
 
     int hist[LANES][BINS];
     int class_table[LANES][BINS];
 
-    function new();
+    function new(int revision = 0);
+      this.revision = revision;
       reset_registers();
       for (int lane = 0; lane < LANES; lane++)
         for (int bin = 0; bin < BINS; bin++) begin
@@ -167,6 +172,7 @@ package fusion_model_pkg;
       requested_accumulate = 0;
       clear_readback = 0;
       accumulating = 0;
+      saturation = 0;
     endfunction
 
     // vertical grid
@@ -254,8 +260,21 @@ package fusion_model_pkg;
 
     // histograms and tables
 
+    // a hit on a count at all ones, which the respin holds and flags
+    function bit saturates(int lane, int joint);
+      return revision >= 1 && hist[lane][joint] == 'hFFFF;
+    endfunction
+
     function void count(int lane, int joint);
-      hist[lane][joint] = (hist[lane][joint] + 1) & 'hFFFF;
+      if (saturates(lane, joint))
+        saturation = 1;
+      else
+        hist[lane][joint] = (hist[lane][joint] + 1) & 'hFFFF;
+    endfunction
+
+    // STATUS bits that the revision has
+    function int unsigned status_bits();
+      return (revision >= 1) ? 'h70F : 'h30F;
     endfunction
 
     function int class_of(int lane, int joint);
@@ -323,7 +342,7 @@ package fusion_model_pkg;
           return KIND_CONTROL;
         end
         ADDR_STATUS: begin
-          mask = 'h30F;
+          mask = status_bits();
           return KIND_STATUS;
         end
         ADDR_A_WIDTH, ADDR_B_WIDTH: begin
@@ -512,6 +531,19 @@ package fusion_model_pkg;
       errors++;
     if (model.hist[0][7] != 0 || model.hist_word(2, 4) != 0 || model.table_word(3, 1) != 'h2000)
       errors++;
+
+    // the respin holds a count at all ones and flags the hit, but not the hit that reaches it
+    model = new(1);
+    model.hist[2][9] = 'hFFFE;
+    model.count(2, 9);
+    if (model.hist[2][9] != 'hFFFF || model.saturation || !model.saturates(2, 9))
+      errors++;
+    model.count(2, 9);
+    if (model.hist[2][9] != 'hFFFF || !model.saturation || model.saturates(2, 8))
+      errors++;
+    model.reset_registers();
+    if (model.saturation || model.hist[2][9] != 'hFFFF)
+      errors++;
     return errors;
   endfunction
 
