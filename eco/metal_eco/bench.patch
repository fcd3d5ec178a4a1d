diff --git a/model/tdca_model.py b/model/tdca_model.py
--- a/model/tdca_model.py
+++ b/model/tdca_model.py
@@ -9,6 +9,7 @@
 FRAME_WORDS = 33
 STATUS_WORDS = 4
 BANK_WORDS = 1024
+REVISION = 0x13
 
 OP_WRITE = 0x1
 OP_START = 0x2
@@ -37,7 +38,7 @@
     enable: int = 0
     arm_timeout: int = 64
     guard: int = 5
-    dead_time: int = 4
+    dead_time: int = 6
     window_start: int = 0
     bin_shift: int = 0
     clear_on_read: bool = False
@@ -215,6 +216,16 @@
     return strobe_cycle >= release_cycle
 
 
+def next_grant_cycle(collect_cycle, dead_time):
+    """Cycle in which a pixel collected in collect_cycle is granted again.
+
+    The pixel requests once its dead-time counter, loaded with DEAD_TIME at
+    collection, has counted down to zero, and is granted in that cycle when a
+    converter is free and no other pixel is ahead of it.
+    """
+    return collect_cycle + (dead_time & 0xFF) + 1
+
+
 @dataclass
 class Status:
     acquiring: list = field(default_factory=lambda: [False] * QUADRANTS)
@@ -239,6 +250,7 @@
                  self.bist_refused, self.bist_running, self.bist_done]
         for index, flag in enumerate(flags):
             word0 |= int(flag) << (32 + index)
+        word0 |= REVISION << 48
         word1 = (self.bist_fail_banks & 0xFFFF) | (self.bist_fail_fifo & 3) << 16
         word2 = 0
         for q in range(QUADRANTS):
diff --git a/tb/tdca_tb.sv b/tb/tdca_tb.sv
--- a/tb/tdca_tb.sv
+++ b/tb/tdca_tb.sv
@@ -19,6 +19,8 @@
   localparam int REG_BIN_SHIFT = 8'h46;
   localparam int REG_CONTROL = 8'h47;
 
+  localparam logic [7:0] REVISION = 8'h13;
+
   // clocks and resets
   real  core_period = 10.0;
   real  fmt_period = 12.5;
@@ -132,8 +134,11 @@
   bit          cut_allowed = 0;
   bit          header_due = 0;
   int          parser_errors = 0;
+  bit          status_word_due = 0;
+  int          revision_errors = 0;
 
   // reset observers
+  bit          reset_applied = 0;
   int          core_since_release = 0;
   bit          ready_seen = 0;
   int          ready_latency = -1;
@@ -221,7 +226,8 @@
       core_since_release++;
 
   always @(negedge clk_core) begin
-    if (!rst_core_n) begin
+    if (!reset_applied) begin
+    end else if (!rst_core_n) begin
       if (cmd_ready !== 1'b0)
         fail("cmd_ready is high while rst_core_n is asserted");
       core_since_release = 0;
@@ -287,7 +293,7 @@
     cfg_enable[q] = '0;
     cfg_timeout[q] = 64;
     cfg_guard[q] = 5;
-    cfg_dead[q] = 4;
+    cfg_dead[q] = 6;
     cfg_window[q] = 0;
     cfg_shift[q] = 0;
     cfg_clear_on_read[q] = 0;
@@ -302,8 +308,9 @@
     u_bank.min_gap[q] = cfg_dead[q] + 3;
 
     // A code strobed in cycle V is collected in V+2 at the earliest, so the
-    // pixel's gate opens again from V+4+DEAD_TIME
-    u_bank.rearm_gap[q] = cfg_dead[q] + 4;
+    // pixel is granted again from V+3+DEAD_TIME and its gate opens two
+    // cycles later
+    u_bank.rearm_gap[q] = cfg_dead[q] + 5;
   endtask
 
   task automatic apply_register(input int q, input int address, input logic [31:0] data);
@@ -566,6 +573,9 @@
   // Follow the frames of the stream. A reset only permits a frame to be cut
   // short; the parser itself starts over only where readout_first is high.
   task automatic parse_word(input logic [63:0] word, input logic first);
+    bit revision_due;
+    revision_due = status_word_due;
+    status_word_due = 0;
     if (first === 1'b1) begin
       if (frame_left != 0) begin
         if (!cut_allowed)
@@ -576,6 +586,7 @@
         frame_left = 32;
       end else if (word[63:60] == 4'h2 && word[59:0] == '0) begin
         frame_left = 3;
+        status_word_due = 1;
       end else begin
         parser_fail($sformatf("high with %h, which is no frame header", word));
         frame_left = 0;
@@ -588,11 +599,23 @@
     end else if (frame_left == 0) begin
       parser_fail($sformatf("low with %h where a frame header is due", word));
     end else begin
+      if (revision_due)
+        check_revision(word);
       frame_left--;
     end
     header_due = 0;
   endtask
 
+  // Every status frame that moves carries the release in status 0, also one
+  // that the bench drops unread
+  task automatic check_revision(input logic [63:0] status0);
+    if (status0[55:48] !== REVISION) begin
+      revision_errors++;
+      if (revision_errors <= 10)
+        fail($sformatf("status 0 is %h, REVISION in bits 55:48 is %h, expected %h", status0, status0[55:48], REVISION));
+    end
+  endtask
+
   // readout_valid and readout_first change only on clk_fmt edges, also in a clk_core reset
   realtime fmt_edge_time = 0.0;
 
@@ -600,12 +623,13 @@
     fmt_edge_time = $realtime;
 
   always @(readout_valid or readout_first)
-    if (rst_fmt_n && $realtime != fmt_edge_time)
+    if (reset_applied && rst_fmt_n && $realtime != fmt_edge_time)
       fail($sformatf("readout_valid or readout_first changed between clk_fmt edges (valid %b, first %b)",
                      readout_valid, readout_first));
 
   always @(negedge clk_fmt) begin
-    if (!rst_fmt_n) begin
+    if (!reset_applied) begin
+    end else if (!rst_fmt_n) begin
       if (readout_valid !== 1'b0)
         fail("readout_valid is high while rst_fmt_n is asserted");
       held_valid = 0;
@@ -742,6 +766,7 @@
     value[35] = flag_bist_refused;
     value[36] = bist_state == 1;
     value[37] = bist_state == 2;
+    value[55:48] = REVISION;
     return value;
   endfunction
 
@@ -874,7 +899,8 @@
   // Intensity bus: three clk_fmt stages, zero in fmt reset
 
   always @(negedge clk_fmt) begin
-    if (!rst_fmt_n) begin
+    if (!reset_applied) begin
+    end else if (!rst_fmt_n) begin
       if (intensity_out !== '0)
         fail("intensity_out is not zero while rst_fmt_n is asserted");
       fmt_since_release = 0;
@@ -920,10 +946,26 @@
 
   task automatic startup(input bit clear);
     // Assert both resets after time 0, so that every register sees the
-    // falling edge even when it starts from a random value
+    // falling edge even when it starts from a random value. A reset
+    // synchronizer that starts at 0 gives no edge, so release both resets
+    // for two edges of each clock, which fills the synchronizers with 1, and
+    // assert them again. The synchronizers' outputs stay low in between, so
+    // no register runs from its start value. The monitors skip the outputs
+    // until reset_applied is set.
+    #(1.0);
+    rst_core_n = 1'b0;
+    rst_fmt_n = 1'b0;
     #(1.0);
+    rst_core_n = 1'b1;
+    rst_fmt_n = 1'b1;
+    fork
+      repeat (2) @(posedge clk_core);
+      repeat (2) @(posedge clk_fmt);
+    join
+    #(0.5);
     rst_core_n = 1'b0;
     rst_fmt_n = 1'b0;
+    reset_applied = 1;
     /*verilator unroll_disable*/
     for (int q = 0; q < 4; q++) begin
       reset_config(q);
@@ -933,7 +975,10 @@
       expect_dropped[q] = 0;
       codes_seen[q] = 0;
     end
-    wait_cycles(6);
+
+    // Release in the same cycle as after a single assertion
+    while (u_bank.cycle < 6)
+      @(negedge clk_core);
     release_core_reset();
     #(2.3);
     rst_fmt_n = 1'b1;
@@ -1788,7 +1833,7 @@
     status_now(0);
   endtask
 
-  // Run 5: arm timeout, guard, codes from converters that are not armed, and sparse traffic
+  // Run 5: dead time, arm timeout, guard, codes from converters that are not armed, and sparse traffic
 
   task automatic start_all_and_mark(output int start_cycle);
     command(OP_START, 1, 0);
@@ -1796,13 +1841,17 @@
     start_cycle = last_move_cycle;
   endtask
 
-  // Pixel 0 of each quadrant alone, with the reset dead time and a pulse in
-  // every cycle. With free converters and 3-cycle codes it is armed again at
-  // most 9 + DEAD_TIME cycles after its last arming.
-  task automatic lone_pixel();
+  // Pixel 0 of each quadrant alone, pulsing in every cycle, with free
+  // converters and 3-cycle codes. Its code strobed in cycle V is collected in
+  // V+2. A grant in cycle g writes the select at its end, and the gate enable
+  // follows a cycle later, so the pixel is captured in g+2. Each capture after
+  // the first thus gives the grant's distance from the collection before it,
+  // which must be exactly DEAD_TIME + 1.
+  task automatic dead_time_grants(input int cycles);
     int prior [4];
-    int start_cycle;
-    int length;
+    int seen [4];
+    int grants [4];
+    int wrong [4];
     int least;
     write_field(1, 0, REG_ENABLE_LO, 1, 32);
     wait_sent();
@@ -1811,6 +1860,9 @@
     /*verilator unroll_disable*/
     for (int q = 0; q < 4; q++) begin
       prior[q] = u_bank.captures[64 * q];
+      seen[q] = prior[q];
+      grants[q] = 0;
+      wrong[q] = 0;
       u_bank.code_low[64 * q] = 0;
       u_bank.code_span[64 * q] = 128;
     end
@@ -1818,25 +1870,72 @@
     source_every_cycle(64, 64);
     source_every_cycle(128, 128);
     source_every_cycle(192, 192);
-    start_all_and_mark(start_cycle);
-    wait_cycles(150);
+    command(OP_START, 1, 0);
+    wait_sent();
+
+    // Time every grant after the first
+    /*verilator unroll_disable*/
+    for (int n = 0; n < cycles; n++) begin
+      @(negedge clk_core);
+      /*verilator unroll_disable*/
+      for (int q = 0; q < 4; q++) begin
+        int i;
+        int distance;
+        i = 64 * q;
+        if (u_bank.captures[i] != seen[q]) begin
+          if (seen[q] != prior[q]) begin
+            distance = (u_bank.last_capture[i] - 2) - (u_bank.last_valid[i] + 2);
+            grants[q]++;
+            if (distance != cfg_dead[q] + 1) begin
+              wrong[q]++;
+              if (wrong[q] == 1)
+                fail($sformatf("quadrant %0d: pixel 0 granted %0d cycles after its collection, expected %0d with DEAD_TIME %0d",
+                               q, distance, cfg_dead[q] + 1, cfg_dead[q]));
+            end
+          end
+          seen[q] = u_bank.captures[i];
+        end
+      end
+    end
     command(OP_STOP, 1, 0);
     wait_sent();
-    length = last_move_cycle - start_cycle;
     wait_cycles(20);
     u_bank.source_on = 0;
     wait_drained();
-    least = length / (9 + cfg_dead[0]) - 1;
+
+    // Count from the first grant, which comes within 12 cycles of START
     /*verilator unroll_disable*/
-    for (int q = 0; q < 4; q++)
-      if (u_bank.captures[64 * q] - prior[q] < least)
-        fail($sformatf("lone pixel: pixel 0 of quadrant %0d armed %0d times in %0d cycles, fewer than %0d", q,
-                       u_bank.captures[64 * q] - prior[q], length, least));
-    $display("%0t lone pixel: pixel 0 armed %0d times in %0d cycles", $realtime, u_bank.captures[0] - prior[0],
-             length);
+    for (int q = 0; q < 4; q++) begin
+      least = (cycles - 12) / (cfg_dead[q] + 7);
+      if (grants[q] < least)
+        fail($sformatf("quadrant %0d: pixel 0 granted again %0d times in %0d cycles, fewer than %0d with DEAD_TIME %0d",
+                       q, grants[q], cycles, least, cfg_dead[q]));
+      else if (wrong[q] > 1)
+        fail($sformatf("quadrant %0d: %0d of %0d grants of pixel 0 off their cycle", q, wrong[q], grants[q]));
+    end
+    $display("%0t DEAD_TIME %0d: pixel 0 granted again %0d times in %0d cycles, %0d off the cycle %0d after collection",
+             $realtime, cfg_dead[0], grants[0], cycles, wrong[0], cfg_dead[0] + 1);
     write_field(1, 0, REG_ENABLE_LO, 0, 32);
   endtask
 
+  // DEAD_TIME from a clk_core reset, written, and from a reset after a write
+  task automatic dead_time_values();
+    step = "dead time from reset";
+    dead_time_grants(160);
+    step = "dead time 4";
+    write_field(1, 0, REG_DEAD_TIME, 4, 8);
+    dead_time_grants(160);
+    step = "dead time from a core reset";
+    reset_core_idle();
+    wait_cycles(4);
+    release_core_reset();
+    dead_time_grants(160);
+    step = "dead time 6";
+    write_field(1, 0, REG_DEAD_TIME, 6, 8);
+    dead_time_grants(160);
+    step = "";
+  endtask
+
   task automatic run_timeout();
     int timeout [4] = '{8, 8, 8, 0};
     int guard [4] = '{5, 0, 9, 5};
@@ -1845,9 +1944,7 @@
     int start_cycle;
     int pixel;
     junk_payload = 0;
-    step = "lone pixel";
-    lone_pixel();
-    step = "";
+    dead_time_values();
     /*verilator unroll_disable*/
     for (int q = 0; q < 4; q++) begin
       write_field(0, q, REG_ENABLE_LO, 32'h200, 32);
@@ -3477,6 +3574,8 @@
       fail($sformatf("readout_first: the stream ended %0d words before the end of a frame", frame_left));
     if (parser_errors > 10)
       fail($sformatf("readout_first: %0d faults in all", parser_errors));
+    if (revision_errors > 10)
+      fail($sformatf("%0d status frames without REVISION in all", revision_errors));
     errors += u_bank.errors;
     $display("tdca_tb: %0d cycles, %0d errors", u_bank.cycle, errors);
     $display("FIGURE cycles %0d", u_bank.cycle);
