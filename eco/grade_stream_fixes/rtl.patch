diff --git a/rtl/top/tdca.sv b/rtl/top/tdca.sv
index 2373da6..5bce5aa 100644
--- a/rtl/top/tdca.sv
+++ b/rtl/top/tdca.sv
@@ -43,6 +43,16 @@ module tdca (
     .rst_out_n (fmt_rst_n)
   );
 
+  // Reset the FIFO's count of moved words on clk_fmt from rst_core_n alone
+  logic count_rst_n;
+
+  tdca_reset_sync u_reset_count (
+    .clk       (clk_fmt),
+    .rst_in_n  (rst_core_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (count_rst_n)
+  );
+
   // Command decoder
 
   logic        cfg_valid;
@@ -62,6 +72,7 @@ module tdca (
   logic [3:0]  quadrant_free;
   logic [3:0]  quadrant_busy;
   logic        readout_running;
+  logic        bist_starting;
 
   tdca_cmd_decoder u_cmd_decoder (
     .clk             (clk_core),
@@ -77,6 +88,7 @@ module tdca (
     .quadrant_free   (quadrant_free),
     .quadrant_busy   (quadrant_busy),
     .readout_running (readout_running),
+    .bist_starting   (bist_starting),
     .acquire         (acquire),
     .clear           (clear),
     .readout_request (readout_request),
@@ -455,6 +467,7 @@ module tdca (
   logic        bist_finished;
   logic [17:0] bist_result;
   logic        status_written;
+  logic        status_restore;
   logic [63:0] status_word0;
   logic [63:0] status_word1;
   logic [63:0] status_word2;
@@ -483,6 +496,7 @@ module tdca (
     .bist_finished      (bist_finished),
     .bist_result        (bist_result),
     .status_written     (status_written),
+    .status_restore     (status_restore),
     .status_word0       (status_word0),
     .status_word1       (status_word1),
     .status_word2       (status_word2)
@@ -495,6 +509,7 @@ module tdca (
   logic [63:0] fifo_data;
   logic        fifo_ready;
   logic        fifo_open;
+  logic [8:0]  moved;
 
   tdca_readout_merge u_readout_merge (
     .clk             (clk_core),
@@ -518,10 +533,12 @@ module tdca (
     .fifo_data       (fifo_data),
     .fifo_ready      (fifo_ready),
     .fifo_open       (fifo_open),
+    .moved           (moved),
     .status_word0    (status_word0),
     .status_word1    (status_word1),
     .status_word2    (status_word2),
-    .status_written  (status_written)
+    .status_written  (status_written),
+    .status_restore  (status_restore)
   );
 
   // Readout FIFO and BIST
@@ -549,12 +566,14 @@ module tdca (
     .core_rst_n    (core_rst_n),
     .clk_fmt       (clk_fmt),
     .fmt_rst_n     (fmt_rst_n),
+    .count_rst_n   (count_rst_n),
     .write_valid   (fifo_valid),
     .write_data    (fifo_data),
     .write_ready   (fifo_ready),
     .write_hold    (write_hold),
     .write_open    (fifo_open),
     .holding       (fifo_holding),
+    .moved         (moved),
     .readout_valid (readout_valid),
     .readout_data  (readout_data),
     .readout_first (readout_first),
@@ -587,6 +606,7 @@ module tdca (
     .fifo_holding     (fifo_holding),
     .fifo_open        (fifo_open),
     .bist_start       (bist_start),
+    .starting         (bist_starting),
     .quadrant_done    (bist_done),
     .quadrant_fail    (bist_fail),
     .rejected         (rejected),
diff --git a/rtl/top/tdca_bist_control.sv b/rtl/top/tdca_bist_control.sv
index 5712664..46c7664 100644
--- a/rtl/top/tdca_bist_control.sv
+++ b/rtl/top/tdca_bist_control.sv
@@ -13,6 +13,7 @@ module tdca_bist_control (
   input  logic        fifo_open,
 
   output logic        bist_start,
+  output logic        starting,
   input  logic [3:0]  quadrant_done,
   input  logic [15:0] quadrant_fail,
   input  logic [3:0]  rejected,
@@ -76,6 +77,7 @@ module tdca_bist_control (
   logic [1:0]  write_fail;
 
   assign accept = bist_request && !running && (&quadrant_free) && merge_idle && !fifo_holding;
+  assign starting = accept;
   assign quadrants_done = window == 4'd0 && (&(quadrant_done | rejected_mark));
 
   // A quadrant that ignored its start was not tested, so all its banks
diff --git a/rtl/top/tdca_cmd_decoder.sv b/rtl/top/tdca_cmd_decoder.sv
index d838f68..7cb481a 100644
--- a/rtl/top/tdca_cmd_decoder.sv
+++ b/rtl/top/tdca_cmd_decoder.sv
@@ -17,6 +17,7 @@ module tdca_cmd_decoder (
   input  logic [3:0]  quadrant_free,
   input  logic [3:0]  quadrant_busy,
   input  logic        readout_running,
+  input  logic        bist_starting,
 
   output logic [3:0]  acquire,
   output logic [3:0]  clear,
@@ -131,7 +132,9 @@ module tdca_cmd_decoder (
     end
   end
 
-  // Operations of the header
+  // Operations of the header. A BIST that the controller accepts in this
+  // cycle holds the quadrants from the next, so START and CLEAR are refused
+  // beside it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       acquire <= '0;
@@ -157,7 +160,7 @@ module tdca_cmd_decoder (
           end
           OP_START: begin
             for (int q = 0; q < 4; q++) begin
-              if (targets[q] && (quadrant_busy[q] || bist_request)) begin
+              if (targets[q] && (quadrant_busy[q] || bist_starting)) begin
                 refused[q] <= 1'b1;
               end else if (targets[q]) begin
                 acquire[q] <= 1'b1;
@@ -169,7 +172,7 @@ module tdca_cmd_decoder (
           end
           OP_CLEAR: begin
             for (int q = 0; q < 4; q++) begin
-              if (targets[q] && (!quadrant_free[q] || acquire[q] || bist_request)) begin
+              if (targets[q] && (!quadrant_free[q] || acquire[q] || bist_starting)) begin
                 refused[q] <= 1'b1;
               end else if (targets[q]) begin
                 clear[q] <= 1'b1;
diff --git a/rtl/top/tdca_readout_fifo.sv b/rtl/top/tdca_readout_fifo.sv
index dbda9e6..9b717d7 100644
--- a/rtl/top/tdca_readout_fifo.sv
+++ b/rtl/top/tdca_readout_fifo.sv
@@ -5,6 +5,7 @@ module tdca_readout_fifo (
   input  logic        core_rst_n,
   input  logic        clk_fmt,
   input  logic        fmt_rst_n,
+  input  logic        count_rst_n,
 
   input  logic        write_valid,
   input  logic [63:0] write_data,
@@ -12,6 +13,7 @@ module tdca_readout_fifo (
   input  logic        write_hold,
   output logic        write_open,
   output logic        holding,
+  output logic [8:0]  moved,
 
   output logic        readout_valid,
   output logic [63:0] readout_data,
@@ -40,6 +42,12 @@ module tdca_readout_fifo (
     to_gray = value ^ (value >> 1);
   endfunction
 
+  function automatic logic [8:0] from_gray(input logic [8:0] gray);
+    for (int i = 0; i < 9; i++) begin
+      from_gray[i] = ^(gray >> i);
+    end
+  endfunction
+
   // Each side is reset by its own clock's reset alone. A side that comes out
   // of reset raises its flush request, and the other side empties itself on
   // its own clock and acknowledges. Neither side writes or reads until both
@@ -68,6 +76,8 @@ module tdca_readout_fifo (
   logic [63:0] stage_data;
   logic        read_request;
   logic        read_ack;
+  logic [8:0]  moved_gray;
+  logic [8:0]  moved_gray_seen;
 
   tdca_sync #(.WIDTH(2)) u_sync_read_flush (
     .clk   (clk_core),
@@ -90,6 +100,13 @@ module tdca_readout_fifo (
     .q     (read_busy_seen)
   );
 
+  tdca_sync #(.WIDTH(9)) u_sync_moved_gray (
+    .clk   (clk_core),
+    .rst_n (core_rst_n),
+    .d     (moved_gray),
+    .q     (moved_gray_seen)
+  );
+
   assign write_flushing = write_request || write_ack || read_request_seen || read_ack_seen;
   assign accept = write_valid && write_ready;
   assign write_pointer_next = write_pointer + {8'd0, accept};
@@ -118,6 +135,15 @@ module tdca_readout_fifo (
     end
   end
 
+  // Decode the moved count a cycle after its synchronizer, as the read pointer
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      moved <= '0;
+    end else begin
+      moved <= from_gray(moved_gray_seen);
+    end
+  end
+
   // Stage the write, macro pins from flops
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -176,6 +202,9 @@ module tdca_readout_fifo (
   logic        valid_second;
   logic [63:0] data_second;
   logic        first_second;
+  logic        core_flush;
+  logic [1:0]  skip;
+  logic        counted_pop;
 
   tdca_sync #(.WIDTH(2)) u_sync_write_flush (
     .clk   (clk_fmt),
@@ -250,6 +279,35 @@ module tdca_readout_fifo (
     end
   end
 
+  // Count the words that move on the stream, so that the write side learns
+  // after a flush how many of its words came out. The count outlives
+  // rst_fmt_n and is kept in Gray code, so a move that the reset cuts changes
+  // one bit at most. A flush that the write side asks for restarts it at
+  // zero. The words that the output register holds then are still sent but
+  // not counted, because the write side has forgotten them.
+  assign core_flush = write_request_seen || read_ack;
+  assign counted_pop = pop && skip == 2'd0;
+
+  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
+    if (!fmt_rst_n) begin
+      skip <= '0;
+    end else if (core_flush) begin
+      skip <= kept + {1'b0, move};
+    end else if (pop && skip != 2'd0) begin
+      skip <= skip - 2'd1;
+    end
+  end
+
+  always_ff @(posedge clk_fmt or negedge count_rst_n) begin
+    if (!count_rst_n) begin
+      moved_gray <= '0;
+    end else if (core_flush) begin
+      moved_gray <= '0;
+    end else if (counted_pop) begin
+      moved_gray <= to_gray(from_gray(moved_gray) + 9'd1);
+    end
+  end
+
   // Count the words left in the frame, from each header's type, so the
   // first word of every frame is marked. After a flush the next word read is
   // a header.
diff --git a/rtl/top/tdca_readout_merge.sv b/rtl/top/tdca_readout_merge.sv
index 1942b74..e086f29 100644
--- a/rtl/top/tdca_readout_merge.sv
+++ b/rtl/top/tdca_readout_merge.sv
@@ -26,11 +26,13 @@ module tdca_readout_merge (
   output logic [63:0]  fifo_data,
   input  logic         fifo_ready,
   input  logic         fifo_open,
+  input  logic [8:0]   moved,
 
   input  logic [63:0]  status_word0,
   input  logic [63:0]  status_word1,
   input  logic [63:0]  status_word2,
-  output logic         status_written
+  output logic         status_written,
+  output logic         status_restore
 );
 
   typedef enum logic [1:0] {
@@ -51,6 +53,9 @@ module tdca_readout_merge (
   logic [1:0]  status_index;
   logic        open_q;
   logic        fifo_lost;
+  logic        reopened;
+  logic        settled;
+  logic        readout_free;
 
   logic [11:0] word_count;
   logic        header_sent;
@@ -77,7 +82,31 @@ module tdca_readout_merge (
   logic [3:0]  after_current;
   logic [7:0]  count_after;
 
+  logic        accepted;
+  logic        word_status;
+  logic [8:0]  written;
+  logic [8:0]  outstanding;
+  logic        status_flight;
+  logic        status_taken;
+  logic        status_counted;
+  logic        status_complete;
+  logic [8:0]  status_end;
+  logic        status_reached;
+  logic        status_again;
+  logic        readout_flight;
+  logic [8:0]  readout_end;
+  logic        readout_reached;
+  logic        readout_lost;
+
+  // A flush of the FIFO starts where it closes and ends where it opens. A
+  // status frame starts only after a flush, once a frame that the flush cut
+  // has been queued again. A readout may start during a flush, so that it
+  // meets a START as it would without the flush, but not while a status frame
+  // that may be queued again ahead of it is in flight.
   assign fifo_lost = open_q && !fifo_open;
+  assign reopened = fifo_open && !open_q;
+  assign settled = fifo_open && open_q && !status_again;
+  assign readout_free = settled || !(status_flight || status_again);
   assign can_emit = !fifo_valid || fifo_ready;
 
   // Take the current quadrant's stream into a local register stage, so the
@@ -116,7 +145,7 @@ module tdca_readout_merge (
   // Quadrants that a cut readout leaves unread
   assign from_current = ~((4'b0001 << quadrant) - 4'b0001);
   assign after_current = from_current & ~(4'b0001 << quadrant);
-  assign count_after = status_count - {7'd0, status_done};
+  assign count_after = status_again && status_count != 8'hFF ? status_count + 8'd1 : status_count - {7'd0, status_done};
 
   // The sticky flags clear on the edge that takes status word 0, so an
   // event in that cycle stays for the next frame.
@@ -127,7 +156,8 @@ module tdca_readout_merge (
   assign readout_running = readout_pending;
   assign idle = state == IDLE && !readout_pending && status_count == 8'd0 && !fifo_valid;
 
-  // Status requests, with the number that came before the pending readout
+  // Status requests, with the number that came before the pending readout.
+  // A frame sent again goes ahead of a readout that waits.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_count <= '0;
@@ -140,12 +170,106 @@ module tdca_readout_merge (
       end
       if (readout_request) begin
         status_ahead <= count_after;
+      end else if (status_again && readout_pending && status_ahead != 8'hFF) begin
+        status_ahead <= status_ahead + 8'd1;
       end else if (status_done && status_ahead != 8'd0) begin
         status_ahead <= status_ahead - 8'd1;
       end
     end
   end
 
+  // Count the words that the FIFO takes from the moved count at the end of
+  // the last flush, and mark where the status frame in flight and the latest
+  // readout words end. Only one status frame is in flight, so that its flags
+  // can be set again if it is lost.
+  assign accepted = fifo_valid && fifo_ready;
+  assign outstanding = written - moved;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      written <= '0;
+      status_end <= '0;
+      readout_end <= '0;
+    end else begin
+      if (reopened) begin
+        written <= moved;
+      end else if (accepted) begin
+        written <= written + 9'd1;
+      end
+      if (accepted && word_status) begin
+        status_end <= written + 9'd1;
+      end
+      if (accepted && !word_status) begin
+        readout_end <= written + 9'd1;
+      end
+    end
+  end
+
+  // Compare the ends with the moved count. A readout word taken in the same
+  // cycle moves the end, so a readout compare waits for a cycle without one.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_reached <= 1'b0;
+      readout_reached <= 1'b0;
+    end else begin
+      status_reached <= status_complete && (outstanding <= written - status_end);
+      readout_reached <= !(accepted && !word_status) && (outstanding <= written - readout_end);
+    end
+  end
+
+  // Decide at the end of a flush: a status frame with a word that did not
+  // move is sent again, and a readout with one is flagged as cut. The frame
+  // is queued again a cycle later, which keeps the request count shallow.
+  assign status_restore = reopened && status_flight && !status_reached && status_taken;
+  assign readout_lost = reopened && readout_flight && !readout_reached;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_again <= 1'b0;
+    end else begin
+      status_again <= reopened && status_flight && !status_reached && status_counted;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_flight <= 1'b0;
+      status_taken <= 1'b0;
+      status_counted <= 1'b0;
+      status_complete <= 1'b0;
+    end else if (emit_status && status_index == 2'd0) begin
+      status_flight <= 1'b1;
+      status_taken <= 1'b0;
+      status_counted <= 1'b0;
+      status_complete <= 1'b0;
+    end else if (reopened || status_reached) begin
+      status_flight <= 1'b0;
+      status_taken <= 1'b0;
+      status_counted <= 1'b0;
+      status_complete <= 1'b0;
+    end else begin
+      if (status_written) begin
+        status_taken <= 1'b1;
+      end
+      if (status_done) begin
+        status_counted <= 1'b1;
+      end
+      if (accepted && word_status && status_counted) begin
+        status_complete <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      readout_flight <= 1'b0;
+    end else if (accepted && !word_status) begin
+      readout_flight <= 1'b1;
+    end else if (reopened || readout_reached) begin
+      readout_flight <= 1'b0;
+    end
+  end
+
   // Sequence readouts and status frames
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -167,7 +291,7 @@ module tdca_readout_merge (
       ctl_readout <= '0;
       ctl_abort <= '0;
       refused <= '0;
-      cut_short <= 1'b0;
+      cut_short <= readout_lost || (fifo_lost && fifo_valid && !word_status);
       if (window != 3'd0) begin
         window <= window - 3'd1;
       end
@@ -178,9 +302,9 @@ module tdca_readout_merge (
       case (state)
         IDLE: begin
           quadrant <= '0;
-          if (readout_pending && status_ahead == 8'd0) begin
+          if (readout_free && readout_pending && status_ahead == 8'd0) begin
             state <= SELECT;
-          end else if (status_count != 8'd0) begin
+          end else if (settled && status_count != 8'd0 && !status_flight) begin
             state <= STATUS;
             status_index <= '0;
           end
@@ -239,7 +363,8 @@ module tdca_readout_merge (
         end
         STATUS: begin
           if (fifo_lost) begin
-            status_index <= '0;
+            // Leave the frame counted, and start it again after the flush
+            state <= IDLE;
           end else if (emit_status) begin
             status_index <= status_index + 2'd1;
             if (status_done) begin
@@ -267,22 +392,26 @@ module tdca_readout_merge (
     end
   end
 
-  // Word towards the FIFO
+  // Word towards the FIFO, and whether it belongs to a status frame
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fifo_valid <= 1'b0;
       fifo_data <= '0;
+      word_status <= 1'b0;
     end else begin
       if (fifo_lost) begin
         fifo_valid <= 1'b0;
       end else if (emit_header) begin
         fifo_valid <= 1'b1;
         fifo_data <= {4'h1, quadrant, word_count[9:6], word_count[11:10], 52'd0};
+        word_status <= 1'b0;
       end else if (emit_pair) begin
         fifo_valid <= 1'b1;
         fifo_data <= {in_data, low_data};
+        word_status <= 1'b0;
       end else if (emit_status) begin
         fifo_valid <= 1'b1;
+        word_status <= 1'b1;
         case (status_index)
           2'd0: begin
             fifo_data <= {4'h2, 60'd0};
diff --git a/rtl/top/tdca_status.sv b/rtl/top/tdca_status.sv
index 35e5cdc..69ca7ea 100644
--- a/rtl/top/tdca_status.sv
+++ b/rtl/top/tdca_status.sv
@@ -27,6 +27,7 @@ module tdca_status (
   input  logic [17:0] bist_result,
 
   input  logic        status_written,
+  input  logic        status_restore,
   output logic [63:0] status_word0,
   output logic [63:0] status_word1,
   output logic [63:0] status_word2
@@ -34,12 +35,15 @@ module tdca_status (
 
   // Hold off each quadrant for a few cycles after a control changes, until
   // its own drained and busy outputs have come back through both register
-  // stages.
+  // stages. A change of acquisition holds off only the rules that need the
+  // quadrant drained, because START does not read drained.
   localparam logic [2:0] SETTLE = 3'd7;
 
   logic [3:0] acquire_q;
-  logic [2:0] settle [4];
-  logic [3:0] quiet;
+  logic [2:0] settle_control [4];
+  logic [2:0] settle_acquire [4];
+  logic [3:0] control_quiet;
+  logic [3:0] acquire_quiet;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -50,38 +54,57 @@ module tdca_status (
   end
 
   for (genvar q = 0; q < 4; q++) begin : g_settle
-    logic touched;
+    logic control_sent;
+    logic acquire_changed;
 
-    assign touched = clear_sent[q] || readout_sent[q] || bist_sent || acquire[q] != acquire_q[q];
+    assign control_sent = clear_sent[q] || readout_sent[q] || bist_sent;
+    assign acquire_changed = acquire[q] != acquire_q[q];
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        settle[q] <= '0;
-      end else if (touched) begin
-        settle[q] <= SETTLE;
-      end else if (settle[q] != 3'd0) begin
-        settle[q] <= settle[q] - 3'd1;
+        settle_control[q] <= '0;
+      end else if (control_sent) begin
+        settle_control[q] <= SETTLE;
+      end else if (settle_control[q] != 3'd0) begin
+        settle_control[q] <= settle_control[q] - 3'd1;
       end
     end
 
-    assign quiet[q] = settle[q] == 3'd0;
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        settle_acquire[q] <= '0;
+      end else if (acquire_changed) begin
+        settle_acquire[q] <= SETTLE;
+      end else if (settle_acquire[q] != 3'd0) begin
+        settle_acquire[q] <= settle_acquire[q] - 3'd1;
+      end
+    end
+
+    assign control_quiet[q] = settle_control[q] == 3'd0;
+    assign acquire_quiet[q] = settle_acquire[q] == 3'd0;
   end
 
   logic [3:0] sent;
 
   assign sent = clear_sent | readout_sent | {4{bist_sent}};
-  assign quadrant_busy = busy | ~quiet | sent;
-  assign quadrant_free = drained & ~quadrant_busy & ~acquire & ~acquire_q;
+  assign quadrant_busy = busy | ~control_quiet | sent;
+  assign quadrant_free = drained & ~quadrant_busy & acquire_quiet & ~acquire & ~acquire_q;
 
-  // Sticky flags, cleared by the status frame that reports them
+  // Sticky flags, cleared by the status frame that reports them and set
+  // again from its copy when that frame is lost to a clk_fmt reset
   logic [3:0] refused_flag;
   logic       unknown_flag;
   logic       overlap_flag;
   logic       cut_flag;
   logic       bist_refused_flag;
   logic [3:0] refused_event;
+  logic [7:0] flags;
+  logic [7:0] flags_taken;
+  logic [7:0] flags_back;
 
   assign refused_event = refused_by_decoder | refused_by_merge | refused_by_bist | rejected;
+  assign flags = {bist_refused_flag, cut_flag, overlap_flag, unknown_flag, refused_flag};
+  assign flags_back = status_restore ? flags_taken : 8'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -91,11 +114,20 @@ module tdca_status (
       cut_flag <= 1'b0;
       bist_refused_flag <= 1'b0;
     end else begin
-      refused_flag <= (status_written ? 4'd0 : refused_flag) | refused_event;
-      unknown_flag <= (unknown_flag && !status_written) || unknown_opcode;
-      overlap_flag <= (overlap_flag && !status_written) || readout_overlap;
-      cut_flag <= (cut_flag && !status_written) || readout_cut;
-      bist_refused_flag <= (bist_refused_flag && !status_written) || bist_refused;
+      refused_flag <= (status_written ? 4'd0 : refused_flag) | flags_back[3:0] | refused_event;
+      unknown_flag <= (unknown_flag && !status_written) || flags_back[4] || unknown_opcode;
+      overlap_flag <= (overlap_flag && !status_written) || flags_back[5] || readout_overlap;
+      cut_flag <= (cut_flag && !status_written) || flags_back[6] || readout_cut;
+      bist_refused_flag <= (bist_refused_flag && !status_written) || flags_back[7] || bist_refused;
+    end
+  end
+
+  // Copy the flags that the frame takes
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flags_taken <= '0;
+    end else if (status_written) begin
+      flags_taken <= flags;
     end
   end
 
