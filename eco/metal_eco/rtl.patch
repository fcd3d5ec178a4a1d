diff --git a/rtl/quadrant/tdca_config.sv b/rtl/quadrant/tdca_config.sv
--- a/rtl/quadrant/tdca_config.sv
+++ b/rtl/quadrant/tdca_config.sv
@@ -32,7 +32,7 @@
 
   localparam logic [9:0] ARM_TIMEOUT_RESET = 10'd64;
   localparam logic [3:0] GUARD_RESET       = 4'd5;
-  localparam logic [7:0] DEAD_TIME_RESET   = 8'd4;
+  localparam logic [7:0] DEAD_TIME_RESET   = 8'd6;
 
   logic        write;
   logic [3:0]  group_write;
diff --git a/rtl/top/tdca_status.sv b/rtl/top/tdca_status.sv
--- a/rtl/top/tdca_status.sv
+++ b/rtl/top/tdca_status.sv
@@ -100,11 +100,14 @@
   end
 
   // Frame words
+  // Status word 0 carries the release in [55:48], major and minor nibbles
+  localparam logic [7:0] REVISION = 8'h13;
+
   for (genvar q = 0; q < 4; q++) begin : g_word0
     assign status_word0[8*q +: 8] = {5'd0, refused_flag[q], drained[q], acquire[q]};
   end
 
-  assign status_word0[63:32] = {26'd0, bist_finished, bist_running, bist_refused_flag, cut_flag, overlap_flag, unknown_flag};
+  assign status_word0[63:32] = {8'd0, REVISION, 10'd0, bist_finished, bist_running, bist_refused_flag, cut_flag, overlap_flag, unknown_flag};
   assign status_word1 = {46'd0, bist_result};
   assign status_word2 = dropped;
 
