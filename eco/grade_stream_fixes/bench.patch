diff --git a/tb/tdca_tb.sv b/tb/tdca_tb.sv
index 8ffcd50..4a5acbe 100644
--- a/tb/tdca_tb.sv
+++ b/tb/tdca_tb.sv
@@ -116,11 +116,15 @@ module tdca_tb;
   int          last_move_cycle = 0;
   int          previous_move_cycle = 0;
   bit          junk_payload = 1;
+  bit          log_moves = 0;
+  int          moved_cycles [$];
+  int          spacing_wanted [$];
 
   // readout stream
   logic [63:0] rx_queue [$];
   bit          rx_first [$];
   int          ready_percent = 100;
+  int          ready_limit = -1;
   bit          held_valid = 0;
   logic [63:0] held_data = '0;
   logic        held_first = 1'b0;
@@ -133,6 +137,7 @@ module tdca_tb;
   int          parser_errors = 0;
 
   // reset observers
+  bit          reset_applied = 0;
   int          core_since_release = 0;
   bit          ready_seen = 0;
   int          ready_latency = -1;
@@ -193,6 +198,8 @@ module tdca_tb;
       void'(cmd_idle.pop_front());
       previous_move_cycle = last_move_cycle;
       last_move_cycle = u_bank.cycle;
+      if (log_moves)
+        moved_cycles.push_back(u_bank.cycle);
     end
     cmd_moved = 0;
     if (cmd_queue.size() != 0 && cmd_idle[0] == 0) begin
@@ -220,7 +227,8 @@ module tdca_tb;
       core_since_release++;
 
   always @(negedge clk_core) begin
-    if (!rst_core_n) begin
+    if (!reset_applied) begin
+    end else if (!rst_core_n) begin
       if (cmd_ready !== 1'b0)
         fail("cmd_ready is high while rst_core_n is asserted");
       core_since_release = 0;
@@ -594,12 +602,13 @@ module tdca_tb;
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
@@ -612,6 +621,11 @@ module tdca_tb;
         readout_ready = 1'b1;
       else
         readout_ready = random_below(100) < ready_percent;
+
+      // Stop the stream once ready_limit words have moved, when a limit is set
+      if (ready_limit >= 0 && words_moved >= ready_limit)
+        readout_ready = 1'b0;
+
       if (readout_valid === 1'b1 && readout_ready) begin
         parse_word(readout_data, readout_first);
         rx_queue.push_back(readout_data);
@@ -868,7 +882,8 @@ module tdca_tb;
   // Intensity bus: three clk_fmt stages, zero in fmt reset
 
   always @(negedge clk_fmt) begin
-    if (!rst_fmt_n) begin
+    if (!reset_applied) begin
+    end else if (!rst_fmt_n) begin
       if (intensity_out !== '0)
         fail("intensity_out is not zero while rst_fmt_n is asserted");
       fmt_since_release = 0;
@@ -914,10 +929,26 @@ module tdca_tb;
 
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
@@ -927,7 +958,10 @@ module tdca_tb;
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
@@ -2052,8 +2086,9 @@ module tdca_tb;
     if (u_bank.ignored_edges - ignored < 100)
       fail("too few second edges within an arming");
     check_every_armed(10);
-    stop_all();
-    read_one(random_below(4));
+    // Read every quadrant: a code that a converter's queue loses or repeats
+    // shows only in its own quadrant's histograms
+    stop_and_read(4'hf);
     status_now(0);
   endtask
 
@@ -3312,6 +3347,988 @@ module tdca_tb;
     step = "";
   endtask
 
+  // Sequences that follow a run: commands next to a BIST or a STOP, and frames that a clk_fmt reset cuts
+
+  // Take the random timing of these sequences from +seed, 1 unless given
+  task automatic seed_timing();
+    int seed;
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    random_state = 32'h6a09_e667 ^ (seed * 32'h85eb_ca6b);
+    if (random_state == 0)
+      random_state = 1;
+    void'(next_random());
+    $display("%0t seed %0d", $realtime, seed);
+  endtask
+
+  // Queue a header that moves the given number of clk_core edges after the
+  // header queued before it; the first one of a group moves when it can
+  task automatic send_spaced(input logic [31:0] word, input int spacing);
+    if (spacing_wanted.size() == 0) begin
+      wait_sent();
+      moved_cycles.delete();
+      log_moves = 1;
+      send(word);
+    end else begin
+      send_after_idle(word, spacing - 1);
+    end
+    spacing_wanted.push_back(spacing);
+  endtask
+
+  // Wait for the group and check the edges on which its headers moved
+  task automatic check_spacing();
+    wait_sent();
+    log_moves = 0;
+    /*verilator unroll_disable*/
+    for (int i = 1; i < spacing_wanted.size(); i++)
+      if (moved_cycles[i] - moved_cycles[i - 1] != spacing_wanted[i])
+        fail($sformatf("header %0d of a group moved %0d cycles after the one before, expected %0d", i,
+                       moved_cycles[i] - moved_cycles[i - 1], spacing_wanted[i]));
+    spacing_wanted.delete();
+  endtask
+
+  function automatic logic [63:0] drained_bit(input int q);
+    return 64'h2 << (8 * q);
+  endfunction
+
+  task automatic wait_moved(input int count, input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (words_moved < count && waited < limit) begin
+      @(negedge clk_fmt);
+      waited++;
+    end
+    if (words_moved < count)
+      fail($sformatf("%s: %0d words moved, expected %0d", what, words_moved, count));
+  endtask
+
+  // Check that no readout word comes within the given number of clk_fmt cycles
+  task automatic expect_quiet(input int cycles, input string what);
+    repeat (cycles) @(negedge clk_fmt);
+    if (rx_queue.size() != 0) begin
+      fail($sformatf("%0d words %s, the first %h", rx_queue.size(), what, rx_queue[0]));
+      drop_received();
+    end
+  endtask
+
+  // Pulse rst_fmt_n low for one to three clk_fmt cycles, from a random point of a cycle
+  task automatic pulse_fmt_reset();
+    int  edges;
+    real phase;
+    edges = 1 + random_below(3);
+    phase = 0.5 + 0.1 * random_below(115);
+    @(posedge clk_fmt);
+    #(phase);
+    rst_fmt_n = 1'b0;
+    repeat (edges) @(posedge clk_fmt);
+    #(phase);
+    rst_fmt_n = 1'b1;
+    $display("%0t rst_fmt_n pulsed low for %0d clk_fmt cycles", $realtime, edges);
+  endtask
+
+  // Acquire hits in every quadrant, then disable every pixel, so that a
+  // quadrant drains as soon as it stops
+  task automatic load_hits();
+    write_field(1, 0, REG_ENABLE_LO, 32'hffff_ffff, 32);
+    write_field(1, 0, REG_ENABLE_HI, 32'hffff_ffff, 32);
+    wait_sent();
+    u_bank.latency_min = 1;
+    u_bank.latency_max = 3;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 256; i++) begin
+      u_bank.fire_from[i] = 0;
+      u_bank.fire_until[i] = 32'h7fff_ffff;
+      u_bank.fire_prob[i] = 48;
+      u_bank.code_low[i] = 0;
+      u_bank.code_span[i] = 128;
+    end
+    u_bank.source_on = 1;
+    command(OP_START, 1, 0);
+    wait_sent();
+    wait_cycles(150);
+    stop_all();
+    write_field(1, 0, REG_ENABLE_LO, 0, 32);
+    write_field(1, 0, REG_ENABLE_HI, 0, 32);
+    wait_sent();
+    $display("%0t hits loaded", $realtime);
+  endtask
+
+  // after_bist: START and CLEAR on the edge after a BIST header
+
+  function automatic string bist_wait_name(input int reason, input int q);
+    case (reason)
+      0: return $sformatf("quadrant %0d clears", q);
+      1: return $sformatf("quadrant %0d acquires", q);
+      2: return $sformatf("quadrant %0d started on the edge before", q);
+      default: return "a status frame waits in the FIFO";
+    endcase
+  endfunction
+
+  function automatic string probe_name(input int probe, input int q);
+    case (probe)
+      0: return $sformatf("START of quadrant %0d", q);
+      1: return "START of all";
+      default: return $sformatf("CLEAR of quadrant %0d", q);
+    endcase
+  endfunction
+
+  // A BIST that is refused for the given reason, and on the next edge a
+  // START of one quadrant (probe 0), of all (1) or a CLEAR of one (2), which
+  // is taken by every target that is not clearing
+  task automatic probe_refused_bist(input int reason, input int probe);
+    int          busy;
+    int          target;
+    bit          cleared;
+    logic [3:0]  targets;
+    logic [63:0] ignore;
+    logic [63:0] status0;
+    busy = random_below(4);
+    target = (busy + 1 + random_below(3)) % 4;
+    targets = probe == 1 ? 4'hf : 4'(1 << target);
+    step = $sformatf("%s on the edge after a BIST refused because %s", probe_name(probe, target),
+                     bist_wait_name(reason, busy));
+    ignore = '0;
+    cleared = 0;
+
+    // Keep the BIST from running
+    if (reason == 0) begin
+      command(OP_CLEAR, 0, busy);
+      zero_counts(busy);
+      wait_sent();
+      wait_cycles(2 + random_below(300));
+      ignore |= drained_bit(busy);
+      cleared = 1;
+    end else if (reason == 1) begin
+      command(OP_START, 0, busy);
+      wait_sent();
+      wait_cycles(1 + random_below(40));
+    end else if (reason == 3) begin
+      ready_percent = 0;
+      command(OP_STATUS, 1'(random_below(2)), random_below(4));
+      wait_sent();
+      wait_cycles(12 + random_below(20));
+    end
+
+    if (reason == 2)
+      send_spaced(header(OP_START, 0, busy, 0, 0), 1);
+    send_spaced(header(OP_BIST, 1'(random_below(2)), random_below(4), 0, 0), 1);
+    send_spaced(header(probe == 2 ? OP_CLEAR : OP_START, probe == 1, target, 0, 0), 1);
+    check_spacing();
+    wait_cycles(30 + random_below(20));
+
+    // The held frame was written before the BIST
+    if (reason == 3) begin
+      if (readout_valid !== 1'b1)
+        fail("no status word waiting with readout_ready held low");
+      ready_percent = 100;
+      expect_status(0, 0, 0, status0);
+    end
+
+    flag_bist_refused = 1;
+    if (reason != 3)
+      flag_refused[busy] = 1;
+    if (reason == 2)
+      acquiring[busy] = 1;
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++) begin
+      if (targets[q] && probe == 2) begin
+        zero_counts(q);
+        ignore |= drained_bit(q);
+        cleared = 1;
+      end else if (targets[q] && reason == 0 && q == busy) begin
+        flag_refused[q] = 1;
+      end else if (targets[q]) begin
+        acquiring[q] = 1;
+      end
+    end
+    command(OP_STATUS, 1'(random_below(2)), random_below(4));
+    expect_status(ignore, 0, 0, status0);
+
+    // A START while the CLEAR runs shows that it runs
+    if (probe == 2) begin
+      wait_cycles(20 + random_below(400));
+      command(OP_START, 0, target);
+      acquiring[target] = 0;
+      flag_refused[target] = 1;
+      wait_sent();
+      wait_cycles(20);
+      command(OP_STATUS, 1'(random_below(2)), random_below(4));
+      expect_status(ignore, 0, 0, status0);
+    end
+
+    command(OP_STOP, 1, 0);
+    wait_sent();
+    if (cleared)
+      wait_cycles(1100);
+    wait_drained();
+    $display("%0t %s checked", $realtime, step);
+    step = "";
+  endtask
+
+  // A BIST that runs, with a START or CLEAR of every quadrant on the edge
+  // after its header, and the other one later in the BIST. Each one is
+  // refused in every quadrant, and the BIST passes.
+  task automatic probe_running_bist(input bit clear_first);
+    int          bist_start;
+    logic [63:0] status0;
+    step = $sformatf("%s of all on the edge after a BIST that runs", clear_first ? "CLEAR" : "START");
+    wait_cycles(10);
+    send_spaced(header(OP_BIST, 1'(random_below(2)), random_below(4), 0, 0), 1);
+    send_spaced(header(clear_first ? OP_CLEAR : OP_START, 1, random_below(4), 0, 0), 1);
+    check_spacing();
+    bist_start = moved_cycles[0];
+    bist_state = 1;
+    bist_result = '0;
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++)
+      flag_refused[q] = 1;
+    wait_cycles(40);
+    command(OP_STATUS, 1'(random_below(2)), random_below(4));
+    expect_status(64'h0202_0202, 1, 0, status0);
+    if (!status0[36])
+      fail("BIST not shown running");
+
+    send(header(clear_first ? OP_START : OP_CLEAR, 1, random_below(4), 0, 0));
+    send_after_idle(header(OP_START, 0, random_below(4), 0, 0), random_below(8));
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++)
+      flag_refused[q] = 1;
+    wait_sent();
+    wait_cycles(20);
+    command(OP_STATUS, 1'(random_below(2)), random_below(4));
+    expect_status(64'h0202_0202, 1, 0, status0);
+    wait_bist(bist_start);
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++)
+      zero_counts(q);
+    status_now(0);
+    $display("%0t %s checked", $realtime, step);
+    step = "";
+  endtask
+
+  task automatic run_after_bist();
+    seed_timing();
+    load_hits();
+    /*verilator unroll_disable*/
+    for (int reason = 0; reason < 4; reason++) begin
+      /*verilator unroll_disable*/
+      for (int probe = 0; probe < 3; probe++)
+        probe_refused_bist(reason, probe);
+    end
+
+    // Every count that no CLEAR reached is kept
+    command(OP_READOUT, 1, 0);
+    expect_readout(4'hf);
+    status_now(0);
+
+    probe_running_bist(0);
+    probe_running_bist(1);
+  endtask
+
+  // stop_start: START on each of the ten edges after a STOP
+
+  function automatic int captures_of(input int q);
+    int total;
+    total = 0;
+    /*verilator unroll_disable*/
+    for (int p = 64 * q; p < 64 * q + 64; p++)
+      total += u_bank.captures[p];
+    return total;
+  endfunction
+
+  // With every quadrant acquiring, a STOP of one quadrant or of all, then a
+  // START of one or of all the given number of edges later, which every
+  // target takes. Half the time the quadrant was stopped and started just
+  // before, a few edges apart.
+  task automatic stop_then_start(input bit stop_every, input int q, input bit start_every, input int spacing);
+    logic [63:0] status0;
+    logic [3:0]  stopped;
+    int          prior [4];
+    int          restart;
+    int          stop;
+    string       lead;
+    restart = random_below(2) == 0 ? 1 + random_below(10) : 0;
+    stop = 1 + random_below(10);
+    lead = restart == 0 ? "STOP" : $sformatf("STOP, START %0d cycles later, STOP %0d cycles later", restart, stop);
+    step = $sformatf("%s of %s, then START of %s %0d cycles after the STOP", lead,
+                     stop_every ? "all" : $sformatf("quadrant %0d", q), start_every ? "all" : $sformatf("quadrant %0d", q),
+                     spacing);
+    stopped = stop_every ? 4'hf : 4'(1 << q);
+    /*verilator unroll_disable*/
+    for (int t = 0; t < 4; t++) begin
+      if (stopped[t])
+        acquiring[t] = 0;
+      if (start_every || t == q)
+        acquiring[t] = 1;
+    end
+    if (restart != 0) begin
+      send_spaced(header(OP_STOP, stop_every, q, 0, 0), 1);
+      send_spaced(header(OP_START, stop_every, q, 0, 0), restart);
+    end
+    send_spaced(header(OP_STOP, stop_every, q, 0, 0), stop);
+    send_spaced(header(OP_START, start_every, q, 0, 0), spacing);
+    check_spacing();
+    /*verilator unroll_disable*/
+    for (int t = 0; t < 4; t++)
+      prior[t] = captures_of(t);
+    wait_cycles(10 + random_below(10));
+    command(OP_STATUS, 1'(random_below(2)), random_below(4));
+    expect_status(0, 0, 0, status0);
+
+    // Grants go on in the quadrants with enabled pixels
+    /*verilator unroll_disable*/
+    for (int t = 0; t < 4; t++)
+      if (stopped[t] && acquiring[t] && cfg_enable[t] != '0 && captures_of(t) == prior[t])
+        fail($sformatf("no capture in quadrant %0d after the START", t));
+
+    // Start every quadrant again, also after a wrong refusal, so that the next step begins as it should
+    if ((status0 & 64'h0101_0101) != 64'h0101_0101
+        || !(acquiring[0] && acquiring[1] && acquiring[2] && acquiring[3])) begin
+      wait_cycles(12);
+      command(OP_START, 1, 0);
+      wait_sent();
+      wait_cycles(12);
+    end
+    step = "";
+  endtask
+
+  // Edges from a STOP to the first CLEAR that its quadrant takes, with nothing armed
+  localparam int STOP_TO_CLEAR = 9;
+
+  // STOP of an acquiring quadrant with no pixel enabled, then a CLEAR the
+  // given number of edges later, which must be taken or refused as given
+  task automatic clear_after_stop(input int q, input int spacing, input bit taken);
+    logic [63:0] status0;
+    step = $sformatf("CLEAR of quadrant %0d %0d edges after its STOP", q, spacing);
+    command(OP_START, 0, q);
+    wait_sent();
+    wait_cycles(12);
+    send_spaced(header(OP_STOP, 0, q, 0, 0), 1);
+    send_spaced(header(OP_CLEAR, 0, q, 0, 0), spacing);
+    check_spacing();
+    acquiring[q] = 0;
+    wait_cycles(20);
+
+    // Read the refusal flag here rather than in the status compare, and
+    // skip the drained bits, which are low in the quadrants that clear
+    command(OP_STATUS, 1'(random_below(2)), random_below(4));
+    expect_status(64'h0202_0202 | (64'h4 << (8 * q)), 0, 0, status0);
+    if (taken && status0[8 * q + 2])
+      fail($sformatf("CLEAR refused, expected taken from %0d edges after the STOP", STOP_TO_CLEAR));
+    else if (!taken && !status0[8 * q + 2])
+      fail($sformatf("CLEAR taken, expected refused until %0d edges after the STOP", STOP_TO_CLEAR));
+    if (!status0[8 * q + 2])
+      zero_counts(q);
+
+    // Let a CLEAR taken too early end, so that the next probes start clean
+    if (!taken && !status0[8 * q + 2])
+      wait_cycles(1100);
+    step = "";
+  endtask
+
+  // Check both sides of the hold-off after a STOP in every quadrant. The
+  // CLEARs that are taken run together, so one wait covers them.
+  task automatic clear_hold_off();
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++)
+      clear_after_stop(q, STOP_TO_CLEAR - 1, 0);
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++)
+      clear_after_stop(q, STOP_TO_CLEAR, 1);
+    wait_cycles(1100);
+    wait_drained();
+    $display("%0t CLEAR %0d and %0d edges after a STOP checked", $realtime, STOP_TO_CLEAR - 1, STOP_TO_CLEAR);
+  endtask
+
+  task automatic run_stop_start();
+    seed_timing();
+    clear_hold_off();
+
+    // Hits in quadrants 0 and 2, none in 1 and 3
+    write_field(0, 0, REG_ENABLE_LO, 32'hffff_ffff, 32);
+    write_field(0, 0, REG_ENABLE_HI, 32'hffff_ffff, 32);
+    write_field(0, 2, REG_ENABLE_LO, 32'hffff_ffff, 32);
+    write_field(0, 2, REG_ENABLE_HI, 32'hffff_ffff, 32);
+    wait_sent();
+    u_bank.latency_min = 1;
+    u_bank.latency_max = 3;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 256; i++) begin
+      u_bank.fire_from[i] = 0;
+      u_bank.fire_until[i] = 32'h7fff_ffff;
+      u_bank.fire_prob[i] = cfg_enable[i / 64][i % 64] ? 32 : 0;
+      u_bank.code_low[i] = 0;
+      u_bank.code_span[i] = 128;
+    end
+    u_bank.source_on = 1;
+    command(OP_START, 1, 0);
+    wait_sent();
+    wait_cycles(30);
+    status_now(0);
+
+    /*verilator unroll_disable*/
+    for (int spacing = 1; spacing <= 10; spacing++) begin
+      /*verilator unroll_disable*/
+      for (int q = 0; q < 4; q++)
+        stop_then_start(0, q, 0, spacing);
+      stop_then_start(0, random_below(4), 1, spacing);
+      stop_then_start(1, random_below(4), 1, spacing);
+      $display("%0t START %0d cycles after STOP checked", $realtime, spacing);
+    end
+    stop_then_start(1'(random_below(2)), random_below(4), 1'(random_below(2)), 11 + random_below(20));
+
+    // Every hit of the restarted quadrants is counted
+    stop_all();
+    read_one(0);
+    read_one(2);
+    status_now(0);
+  endtask
+
+  // status_cut: status frames cut by a short rst_fmt_n pulse
+
+  // Check the words of a status frame that moved before a cut
+  task automatic expect_status_start(input int count);
+    logic [63:0] word;
+    logic [63:0] wanted [4];
+    wanted[0] = {4'h2, 60'h0};
+    wanted[1] = expected_status0();
+    wanted[2] = bist_state == 2 ? {46'h0, bist_result} : 64'h0;
+    wanted[3] = {16'(expect_dropped[3]), 16'(expect_dropped[2]), 16'(expect_dropped[1]), 16'(expect_dropped[0])};
+    if (rx_queue.size() < count) begin
+      fail($sformatf("%0d words of a status frame moved before the cut, expected %0d", rx_queue.size(), count));
+      count = rx_queue.size();
+    end
+    /*verilator unroll_disable*/
+    for (int k = 0; k < count; k++) begin
+      get_word(word);
+      if (word !== wanted[k])
+        fail($sformatf("status frame word %0d before the cut is %h, expected %h", k, word, wanted[k]));
+    end
+  endtask
+
+  // STATUS with an unknown opcode to report, and a rst_fmt_n pulse once the
+  // given number of its four words has moved. With none moved, the pulse
+  // comes 10 to 39 cycles after the header, or 0 to 9 with early set, while
+  // the merge may still write the frame. With refuse set, a BIST is refused
+  // before the pulse, whose flags come in the frame sent again, or in the
+  // next frame when the cut one had moved whole. With recut 0 or more, the
+  // frame sent again is cut as well once that many of its words have moved.
+  task automatic status_cut(input int moved, input bit refuse, input bit early, input int recut);
+    logic [63:0] status0;
+    logic [3:0]  unknown;
+    int          base;
+    int          waited;
+    step = $sformatf("status frame cut after %0d words", moved);
+    if (moved == 0 && early)
+      step = {step, ", early"};
+    if (refuse)
+      step = {step, ", BIST refused before the cut"};
+    if (recut >= 0 && moved < 4)
+      step = {step, $sformatf(", sent again and cut after %0d words", recut)};
+    unknown = random_below(9) == 0 ? 4'h0 : 4'(8 + random_below(8));
+    send(header(unknown, 1'(random_below(2)), random_below(4), 0, 0));
+    flag_unknown = 1;
+    wait_sent();
+    wait_cycles(2 + random_below(5));
+
+    // Let the given number of words move, with gaps
+    base = words_moved;
+    ready_limit = base + moved;
+    ready_percent = 20;
+    send(header(OP_STATUS, 1'(random_below(2)), random_below(4), 0, 0));
+    wait_sent();
+    if (moved == 0)
+      wait_cycles(early ? random_below(10) : 10 + random_below(30));
+    else
+      wait_moved(base + moved, 300, "status frame before the cut");
+    if (refuse) begin
+      send(header(OP_BIST, 1'(random_below(2)), random_below(4), 0, 0));
+      wait_sent();
+      wait_cycles(3);
+    end
+    repeat (random_below(3)) @(negedge clk_fmt);
+    pulse_fmt_reset();
+    ready_limit = -1;
+    ready_percent = 40 + random_below(61);
+
+    // Cut the frame sent again as well
+    if (recut >= 0 && moved < 4) begin
+      expect_status_start(moved);
+      moved = recut;
+      ready_limit = words_moved + recut;
+      ready_percent = 20;
+      waited = 0;
+      while (readout_valid !== 1'b1 && waited < 300) begin
+        @(negedge clk_fmt);
+        waited++;
+      end
+      wait_moved(ready_limit, 300, "status frame sent again before the second cut");
+      repeat (random_below(3)) @(negedge clk_fmt);
+      pulse_fmt_reset();
+      ready_limit = -1;
+      ready_percent = 40 + random_below(61);
+    end
+
+    if (moved == 4) begin
+      expect_status(0, 0, 0, status0);
+      expect_quiet(200, "after the cut of a status frame that had moved whole");
+    end else begin
+      expect_status_start(moved);
+    end
+
+    // The refused BIST is reported by the next frame written
+    if (refuse) begin
+      flag_bist_refused = 1;
+      flag_refused[3] = 1;
+    end
+
+    if (moved < 4) begin
+      waited = 0;
+      while (rx_queue.size() == 0 && waited < 300) begin
+        @(negedge clk_fmt);
+        waited++;
+      end
+      if (rx_queue.size() == 0) begin
+        fail("the cut status frame was not sent again");
+      end else begin
+        $display("%0t status frame sent again %0d clk_fmt cycles after the cut", $realtime, waited);
+        expect_status(0, 0, 0, status0);
+      end
+      expect_quiet(100, "after the status frame sent again");
+    end
+
+    // Every flag has been reported once
+    command(OP_STATUS, 1'(random_below(2)), random_below(4));
+    expect_status(0, 0, 0, status0);
+    $display("%0t %s checked", $realtime, step);
+    step = "";
+  endtask
+
+  // Wait for the clk_fmt edge on which the word of the given count moves.
+  // The monitor counts a word on the falling edge before it moves, so the
+  // rising edge that sees the count is the one where the word moves.
+  task automatic wait_move_edge(input int count, input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (words_moved < count && waited < limit) begin
+      @(posedge clk_fmt);
+      waited++;
+    end
+    if (words_moved < count)
+      fail($sformatf("%s: %0d words moved, expected %0d", what, words_moved, count));
+  endtask
+
+  // Status frame with a READOUT behind it, which a STATUS with an unknown
+  // opcode to report sends ahead of a READOUT of quadrant q. readout_ready is
+  // held low until the FIFO is full, and the first given number of the
+  // frame's words move. Once the FIFO is full again, and after the given
+  // number of clk_fmt cycles, which sets the phase against clk_core, the rest
+  // of the frame and the given number of readout words move on consecutive
+  // edges. rst_fmt_n asserts 1 to 2 ns after the last of them moved, before
+  // the FIFO can take words in their place, so the count left in the FIFO
+  // after the frame can be odd. The frame must not be sent again, and its
+  // flag must not come back.
+  task automatic cut_behind_status(input int q, input int early, input int after, input int phase);
+    logic [63:0] status0;
+    int          base;
+    step = $sformatf("rst_fmt_n after a status frame that moved %0d and %0d words, then %0d words of a READOUT, phase %0d",
+                     early, 4 - early, after, phase);
+    send(header(4'(8 + random_below(8)), 1'(random_below(2)), random_below(4), 0, 0));
+    flag_unknown = 1;
+    wait_sent();
+    wait_cycles(2 + random_below(5));
+
+    // Fill the FIFO behind the frame
+    base = words_moved;
+    ready_limit = base;
+    ready_percent = 100;
+    send(header(OP_STATUS, 1'(random_below(2)), random_below(4), 0, 0));
+    send(header(OP_READOUT, 0, q, 0, 0));
+    wait_sent();
+    wait_cycles(700);
+    ready_limit = base + early;
+    wait_move_edge(base + early, 100, "status frame words before the FIFO refills");
+    wait_cycles(30);
+    repeat (phase) @(negedge clk_fmt);
+    ready_limit = base + 4 + after;
+    wait_move_edge(base + 4 + after, 100, "status frame and readout words before the cut");
+
+    #(1.0 + 0.1 * random_below(11));
+    rst_fmt_n = 1'b0;
+    #(fmt_period * (1 + random_below(3)));
+    rst_fmt_n = 1'b1;
+    ready_limit = -1;
+    ready_percent = 40 + random_below(61);
+
+    expect_status(0, 0, 0, status0);
+    expect_readout_start(4'(1 << q), after);
+    repeat (200) @(negedge clk_fmt);
+    if (rx_queue.size() != 0) begin
+      if (rx_first[0] && rx_queue[0][63:60] == 4'h2)
+        fail("a status frame that had moved whole was sent again after rst_fmt_n");
+      else
+        fail($sformatf("%0d words after the cut, the first %h", rx_queue.size(), rx_queue[0]));
+      drop_received();
+    end
+
+    // The cut READOUT is flagged, the unknown opcode is not reported again
+    flag_cut = 1;
+    command(OP_STATUS, 1'(random_below(2)), random_below(4));
+    expect_status(0, 0, 0, status0);
+    wait_drained();
+    $display("%0t %s checked", $realtime, step);
+    step = "";
+  endtask
+
+  // Status frame cut by rst_fmt_n once the given number of its words moved,
+  // and a READOUT of quadrant q that moves while the FIFO empties after the
+  // release. The frame sent again comes before the READOUT's frames.
+  task automatic readout_behind_cut_status(input int q, input int moved);
+    logic [63:0] status0;
+    int          base;
+    int          release_cycle;
+    step = $sformatf("READOUT of quadrant %0d during the flush after a status frame cut after %0d words", q, moved);
+    send(header(4'(8 + random_below(8)), 1'(random_below(2)), random_below(4), 0, 0));
+    flag_unknown = 1;
+    wait_sent();
+    wait_cycles(2 + random_below(5));
+
+    // Cut the frame once it sits whole in the FIFO
+    base = words_moved;
+    ready_limit = base + moved;
+    ready_percent = 50;
+    send(header(OP_STATUS, 1'(random_below(2)), random_below(4), 0, 0));
+    wait_sent();
+    wait_moved(base + moved, 300, "status frame before the cut");
+    wait_cycles(10);
+    pulse_fmt_reset();
+    release_cycle = u_bank.cycle;
+
+    // Move the READOUT after the core side has seen the reset and before the FIFO opens again
+    wait_cycles(2 + random_below(4));
+    #(core_period * 0.1);
+    send(header(OP_READOUT, 0, q, 0, 0));
+    wait_sent();
+    step = $sformatf("%s, %0d edges after the release", step, last_move_cycle - release_cycle);
+    ready_limit = -1;
+    ready_percent = 100;
+
+    expect_status_start(moved);
+    wait_for_word();
+    if (rx_queue[0][63:60] == 4'h1) begin
+      fail("READOUT frames came before the status frame sent again, whose STATUS came first");
+      expect_readout(4'(1 << q));
+      expect_status(0, 0, 0, status0);
+    end else begin
+      expect_status(0, 0, 0, status0);
+      expect_readout(4'(1 << q));
+    end
+    expect_quiet(100, "after the READOUT");
+    status_now(0);
+    $display("%0t %s checked", $realtime, step);
+    step = "";
+  endtask
+
+  // Frames that meet a READOUT behind them at a clk_fmt reset
+  task automatic status_readout_cuts();
+    // Leave an odd count behind the frame in each phase, then an even one
+    /*verilator unroll_disable*/
+    for (int phase = 0; phase < 4; phase++)
+      cut_behind_status(random_below(4), 2, 0, phase);
+    cut_behind_status(random_below(4), 3, 0, random_below(4));
+
+    // Let readout words move after the frame as well
+    /*verilator unroll_disable*/
+    for (int after = 1; after < 4; after++)
+      cut_behind_status(random_below(4), 1 + random_below(3), after, random_below(4));
+
+    /*verilator unroll_disable*/
+    for (int moved = 0; moved < 4; moved++)
+      readout_behind_cut_status(random_below(4), moved);
+  endtask
+
+  task automatic run_status_cut();
+    seed_timing();
+
+    // Quadrant 3 acquires with no pixel enabled, which refuses every BIST
+    command(OP_START, 0, 3);
+    wait_sent();
+    wait_cycles(10);
+    status_now(0);
+    /*verilator unroll_disable*/
+    for (int round = 0; round < 2; round++) begin
+      /*verilator unroll_disable*/
+      for (int moved = 0; moved <= 4; moved++)
+        status_cut(moved, round == 1, 0, -1);
+    end
+    status_cut(0, 0, 1, -1);
+    status_cut(0, 1, 1, -1);
+    status_cut(random_below(4), 0, 0, 0);
+    status_cut(random_below(4), 0, 0, 1 + random_below(3));
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 6; k++)
+      status_cut(random_below(5), 1'(random_below(2)), 1'(random_below(2)), -1);
+    command(OP_STOP, 0, 3);
+    wait_sent();
+    wait_drained();
+    status_readout_cuts();
+  endtask
+
+  // tail_cut: rst_fmt_n with a READOUT's last words in the FIFO
+
+  // Check the first count words of a READOUT of the given quadrants
+  task automatic expect_readout_start(input logic [3:0] targets, input int count);
+    logic [63:0] word;
+    logic [63:0] wanted;
+    int          position;
+    int          mismatches;
+    position = 0;
+    mismatches = 0;
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++) begin
+      /*verilator unroll_disable*/
+      for (int frame = 0; frame < 64; frame++) begin
+        int p;
+        p = 64 * q + 4 * (frame % 16) + frame / 16;
+        /*verilator unroll_disable*/
+        for (int k = -1; k < 32; k++) begin
+          if (targets[q] && position < count) begin
+            get_word(word);
+            if (k < 0)
+              wanted = {4'h1, 2'(q), 6'(p % 64), 52'h0};
+            else
+              wanted = {16'(expect_count[p][4 * k + 3]), 16'(expect_count[p][4 * k + 2]),
+                        16'(expect_count[p][4 * k + 1]), 16'(expect_count[p][4 * k])};
+            if (word !== wanted) begin
+              mismatches++;
+              if (mismatches <= 8)
+                fail($sformatf("readout word %0d is %h, expected %h", position, word, wanted));
+            end
+            position++;
+          end
+        end
+      end
+    end
+  endtask
+
+  // READOUT of the given quadrants, through a READOUT of all that the other
+  // quadrants refuse when more than one is given. With left above 0,
+  // readout_ready is held low once left words remain, long enough for the
+  // merge to write them all into the FIFO, and rst_fmt_n is pulsed then. With
+  // left 0, every word moves and the pulse comes the given number of clk_fmt
+  // cycles after the last one.
+  task automatic tail_cut(input logic [3:0] targets, input int left, input int delay);
+    logic [63:0] status0;
+    int          total;
+    int          first;
+    int          base;
+    step = $sformatf("READOUT of quadrants %b cut with %0d words left", targets, left);
+    total = 0;
+    first = -1;
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++) begin
+      if (targets[q]) begin
+        total += 2112;
+        if (first < 0)
+          first = q;
+      end
+    end
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++) begin
+      if (!targets[q] && total > 2112) begin
+        command(OP_START, 0, q);
+        flag_refused[q] = 1;
+      end
+    end
+    wait_sent();
+
+    base = words_moved;
+    ready_limit = base + total - left;
+    ready_percent = 70 + random_below(31);
+    send(header(OP_READOUT, total > 2112, first, 0, 0));
+    wait_sent();
+    wait_moved(base + total - left, 20000, "READOUT before the cut");
+    if (left > 0) begin
+      wait_cycles(800);
+      if (readout_valid !== 1'b1)
+        fail("no readout word waiting with readout_ready held low");
+      flag_cut = 1;
+    end else begin
+      repeat (delay) @(negedge clk_fmt);
+    end
+    pulse_fmt_reset();
+    ready_limit = -1;
+    ready_percent = 100;
+
+    expect_readout_start(targets, total - left);
+    expect_quiet(200, "of the READOUT after the cut");
+    command(OP_STATUS, 1'(random_below(2)), random_below(4));
+    expect_status(0, 0, 0, status0);
+    command(OP_STATUS, 1'(random_below(2)), random_below(4));
+    expect_status(0, 0, 0, status0);
+
+    command(OP_STOP, 1, 0);
+    wait_sent();
+    wait_drained();
+    $display("%0t %s checked", $realtime, step);
+    step = "";
+  endtask
+
+  task automatic run_tail_cut();
+    int q;
+    seed_timing();
+    load_hits();
+    q = random_below(4);
+    tail_cut(4'(1 << q), 1, 0);
+
+    // The quadrant stopped at its end, and reads whole again
+    read_one(q);
+    status_now(0);
+
+    tail_cut(4'(1 << random_below(4)), 2, 0);
+    tail_cut(4'(1 << random_below(4)), 3 + random_below(198), 0);
+    tail_cut(4'b0110, 1 + random_below(200), 0);
+    tail_cut(4'(1 << random_below(4)), 0, 0);
+    tail_cut(4'(1 << random_below(4)), 0, 1);
+    tail_cut(4'(1 << random_below(4)), 0, 2 + random_below(20));
+  endtask
+
+  // flush_race: READOUT while the FIFO empties after a clk_fmt reset, then START
+
+  // Pulse rst_fmt_n with no frame in flight, move a READOUT of quadrant q a
+  // few clk_core edges after the release, while the FIFO still empties
+  // itself, and a START of q the given number of edges after the READOUT.
+  // The boundary is the same as with the FIFO open: from 1 to q+3 edges the
+  // START is taken and the READOUT refused, and from q+4 on the readout runs
+  // whole and the START is refused.
+  task automatic flush_race(input int q, input int spacing);
+    logic [63:0] status0;
+    int          release_cycle;
+    int          after;
+    bit          readout_due;
+    bit          readout_ran;
+    string       refused;
+    readout_due = spacing >= q + 4;
+    step = $sformatf("READOUT of quadrant %0d after a rst_fmt_n pulse, START %0d edges later", q, spacing);
+
+    // Reset with no frame in flight
+    wait_cycles(10);
+    pulse_fmt_reset();
+    release_cycle = u_bank.cycle;
+
+    // Move the READOUT 3 to 7 clk_core edges after the release, which is
+    // after the core side has seen even a one-cycle pulse and well before the
+    // FIFO opens again, about ten clk_fmt cycles after the release
+    wait_cycles(2 + random_below(4));
+    #(core_period * 0.1);
+    send_spaced(header(OP_READOUT, 0, q, 0, 0), 1);
+    send_spaced(header(OP_START, 0, q, 0, 0), spacing);
+    check_spacing();
+    after = moved_cycles[0] - release_cycle;
+    step = $sformatf("READOUT of quadrant %0d %0d edges after the rst_fmt_n release, START %0d edges later", q,
+                     after, spacing);
+    send(header(OP_STATUS, 1'(random_below(2)), random_below(4), 0, 0));
+    flag_refused[q] = 1;
+    wait_sent();
+
+    // A frame header first means that the readout ran
+    wait_for_word();
+    readout_ran = rx_queue[0][63:60] == 4'h1;
+    refused = readout_ran ? "START" : "READOUT";
+    $display("%0t READOUT of quadrant %0d on edge %0d, %0d after the rst_fmt_n release, START %0d later: %s refused",
+             $realtime, q, moved_cycles[0], after, spacing, refused);
+    if (readout_ran && !readout_due)
+      fail("the readout ran and the START was refused, expected the START taken and the READOUT refused");
+    else if (!readout_ran && readout_due)
+      fail("the START was taken and the READOUT refused, expected the readout to run and the START refused");
+
+    // Check the words and flags of the outcome that came
+    if (readout_ran) begin
+      expect_readout(4'(1 << q));
+      expect_status(0, 0, 0, status0);
+    end else begin
+      acquiring[q] = 1;
+      expect_status(0, 0, 0, status0);
+      command(OP_STOP, 0, q);
+      wait_sent();
+      wait_drained();
+    end
+    step = "";
+  endtask
+
+  task automatic run_flush_race();
+    int spacing [6];
+    seed_timing();
+    load_hits();
+    status_now(0);
+
+    // Try spacings on both sides of each quadrant's boundary
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++) begin
+      spacing = '{1, q + 2, q + 3, q + 4, q + 5, q + 6 + random_below(5)};
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 6; k++)
+        flush_race(q, spacing[k]);
+      $display("%0t START after a READOUT of quadrant %0d in the FIFO's emptying checked", $realtime, q);
+    end
+  endtask
+
+  // Check that the stream ended with every word expected and every frame whole
+  task automatic check_quiet_end();
+    wait_cycles(50);
+    if (rx_queue.size() != 0)
+      fail($sformatf("%0d readout words were not expected", rx_queue.size()));
+    if (readout_valid === 1'b1)
+      fail("readout_valid still high at the end");
+    if (frame_left != 0)
+      fail($sformatf("readout_first: the stream ended %0d words before the end of a frame", frame_left));
+  endtask
+
+  // Reset clk_core while every quadrant is drained; the caller releases it
+  task automatic reset_core_idle();
+    @(negedge clk_core);
+    #(core_period * 0.3);
+    rst_core_n = 1'b0;
+    core_reset_state();
+  endtask
+
+  // Start a sequence after the run's own in the same simulation, from the
+  // state that startup leaves. Both resets are asserted with every quadrant
+  // stopped and drained, and the memories are zeroed as in startup.
+  task automatic start_next(input string name, input int cycles);
+    check_quiet_end();
+    drop_received();
+    stop_all();
+    $display("%0t tdca_tb: run %s goes on with %s", $realtime, test_name, name);
+    test_name = name;
+    cycle_limit += cycles;
+    step = "";
+
+    // Restore the bench settings that runs change
+    junk_payload = 1;
+    ready_percent = 100;
+    ready_limit = -1;
+    u_bank.defaults();
+    u_bank.clear_counts();
+
+    // Reset both sides and zero every count
+    reset_core_idle();
+    rst_fmt_n = 1'b0;
+    /*verilator unroll_disable*/
+    for (int q = 0; q < 4; q++) begin
+      zero_counts(q);
+      codes_seen[q] = 0;
+    end
+    wait_cycles(5);
+    release_core_reset();
+    #(2.3);
+    rst_fmt_n = 1'b1;
+    wait_cycles(20);
+    -> sram_preload::zero;
+    wait_drained();
+    $display("%0t %s starts", $realtime, name);
+  endtask
+
   // Main sequence
 
   initial begin
@@ -3329,21 +4346,39 @@ module tdca_tb;
       "window": begin cycle_limit = 50000; run_window(); end
       "timeout": begin cycle_limit = 30000; run_timeout(); end
       "high_lines": begin cycle_limit = 30000; run_high_lines(); end
-      "readout": begin cycle_limit = 90000; run_readout(); end
+      "readout": begin
+        cycle_limit = 90000;
+        run_readout();
+        start_next("stop_start", 30000);
+        run_stop_start();
+      end
       "bist": begin cycle_limit = 60000; run_bist(); end
-      "core_reset": begin cycle_limit = 30000; run_core_reset(); end
-      "fmt_reset": begin cycle_limit = 40000; run_fmt_reset(); end
+      // Run after_bist here rather than in the bist run, whose memory models
+      // carry injected faults that would fail its own BISTs
+      "core_reset": begin
+        cycle_limit = 30000;
+        run_core_reset();
+        start_next("after_bist", 90000);
+        run_after_bist();
+      end
+      "fmt_reset": begin
+        cycle_limit = 40000;
+        run_fmt_reset();
+        start_next("status_cut", 60000);
+        run_status_cut();
+        start_next("flush_race", 70000);
+        run_flush_race();
+      end
       "intensity": begin cycle_limit = 10000; run_intensity(); end
-      "cuts": begin cycle_limit = 90000; run_cuts(); end
+      "cuts": begin
+        cycle_limit = 90000;
+        run_cuts();
+        start_next("tail_cut", 60000);
+        run_tail_cut();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
-    wait_cycles(50);
-    if (rx_queue.size() != 0)
-      fail($sformatf("%0d readout words were not expected", rx_queue.size()));
-    if (readout_valid === 1'b1)
-      fail("readout_valid still high at the end");
-    if (frame_left != 0)
-      fail($sformatf("readout_first: the stream ended %0d words before the end of a frame", frame_left));
+    check_quiet_end();
     if (parser_errors > 10)
       fail($sformatf("readout_first: %0d faults in all", parser_errors));
     errors += u_bank.errors;
