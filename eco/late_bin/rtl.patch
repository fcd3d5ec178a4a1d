diff --git a/rtl/quadrant/tdca_config.sv b/rtl/quadrant/tdca_config.sv
--- a/rtl/quadrant/tdca_config.sv
+++ b/rtl/quadrant/tdca_config.sv
@@ -17,6 +17,7 @@ module tdca_config (
   output logic [13:0]       window_start,
   output logic [2:0]        bin_shift,
   output logic              clear_on_read,
+  output logic              late_bin,
   output logic [64*12-1:0]  offset
 );
 
@@ -87,6 +88,7 @@ module tdca_config (
       window_start <= '0;
       bin_shift <= '0;
       clear_on_read <= 1'b0;
+      late_bin <= 1'b0;
     end else if (write) begin
       case (cfg_addr)
         ADDRESS_ENABLE_LO:    enable[31:0] <= cfg_data;
@@ -96,7 +98,10 @@ module tdca_config (
         ADDRESS_DEAD_TIME:    dead_time_stored <= cfg_data[7:0] ^ DEAD_TIME_RESET;
         ADDRESS_WINDOW_START: window_start <= cfg_data[13:0];
         ADDRESS_BIN_SHIFT:    bin_shift <= cfg_data[2:0];
-        ADDRESS_CONTROL:      clear_on_read <= cfg_data[0];
+        ADDRESS_CONTROL: begin
+          clear_on_read <= cfg_data[0];
+          late_bin <= cfg_data[1];
+        end
         default:              ;
       endcase
     end
diff --git a/rtl/quadrant/tdca_hist_path.sv b/rtl/quadrant/tdca_hist_path.sv
--- a/rtl/quadrant/tdca_hist_path.sv
+++ b/rtl/quadrant/tdca_hist_path.sv
@@ -13,6 +13,7 @@ module tdca_hist_path #(
   input  logic [13:0]             window_start,
   input  logic [2:0]              bin_shift,
   input  logic                    clear_on_read,
+  input  logic                    late_bin,
   input  logic                    clear_start,
   input  logic                    readout_start,
   input  logic                    readout_abort,
@@ -85,6 +86,7 @@ module tdca_hist_path #(
       .offset       (offset),
       .window_start (window_start),
       .bin_shift    (bin_shift),
+      .late_bin     (late_bin),
       .pending      (lane_pending[i]),
       .bin_valid    (lane_valid[i]),
       .bin_bank     (lane_bank[i]),
diff --git a/rtl/quadrant/tdca_hit_lane.sv b/rtl/quadrant/tdca_hit_lane.sv
--- a/rtl/quadrant/tdca_hit_lane.sv
+++ b/rtl/quadrant/tdca_hit_lane.sv
@@ -9,6 +9,7 @@ module tdca_hit_lane (
   input  logic [64*12-1:0]  offset,
   input  logic [13:0]       window_start,
   input  logic [2:0]        bin_shift,
+  input  logic              late_bin,
   output logic              pending,
   output logic              bin_valid,
   output logic [1:0]        bin_bank,
@@ -25,6 +26,7 @@ module tdca_hit_lane (
   logic [15:0]        relative;
   logic [14:0]        bin;
   logic               in_window;
+  logic               late;
 
   // Stage 1: select the pixel offset, and subtract the window start beside it.
   // The order of the two subtractions does not change the result. Differences
@@ -51,6 +53,9 @@ module tdca_hit_lane (
   assign bin = relative[14:0] >> bin_shift;
   assign in_window = !relative[15] && bin[14:7] == 8'd0;
 
+  // Count a valid hit past bin 127 in bin 127 when asked
+  assign late = late_bin && stage_valid && !relative[15] && !in_window;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bin_valid <= 1'b0;
@@ -58,10 +63,10 @@ module tdca_hit_lane (
       bin_address <= '0;
       bin_half <= 1'b0;
     end else begin
-      bin_valid <= stage_valid && in_window;
+      bin_valid <= (stage_valid && in_window) || late;
       bin_bank <= stage_pixel[1:0];
-      bin_address <= {stage_pixel[5:2], bin[6:1]};
-      bin_half <= bin[0];
+      bin_address <= {stage_pixel[5:2], bin[6:1] | {6{late}}};
+      bin_half <= bin[0] | late;
     end
   end
 
diff --git a/rtl/quadrant/tdca_quadrant.sv b/rtl/quadrant/tdca_quadrant.sv
--- a/rtl/quadrant/tdca_quadrant.sv
+++ b/rtl/quadrant/tdca_quadrant.sv
@@ -45,6 +45,7 @@ module tdca_quadrant #(
   logic [13:0]  window_start;
   logic [2:0]   bin_shift;
   logic         clear_on_read;
+  logic         late_bin;
   logic [767:0] offset;
 
   logic [63:0] request;
@@ -108,6 +109,7 @@ module tdca_quadrant #(
     .window_start  (window_start),
     .bin_shift     (bin_shift),
     .clear_on_read (clear_on_read),
+    .late_bin      (late_bin),
     .offset        (offset)
   );
 
@@ -231,6 +233,7 @@ module tdca_quadrant #(
     .window_start  (window_start),
     .bin_shift     (bin_shift),
     .clear_on_read (clear_on_read),
+    .late_bin      (late_bin),
     .clear_start   (ctl_clear & ctl_drained),
     .readout_start (ctl_readout & ctl_drained),
     .readout_abort (ctl_abort),
