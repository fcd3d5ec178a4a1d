// Reset X bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam logic [31:0] STATUS_HEADER = 32'h7000_0000;

  logic         clk_core = 1'b0;
  logic         clk_fmt = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_fmt_n = 1'bx;
  logic [255:0] pixel_edge = '0;
  wire  [63:0]  tdc_edge;
  logic [63:0]  tdc_valid = '0;
  logic [895:0] tdc_code = '0;
  logic         cmd_valid = 1'b0;
  logic [31:0]  cmd_data = '0;
  wire          cmd_ready;
  wire          readout_valid;
  wire  [63:0]  readout_data;
  wire          readout_first;
  logic         readout_ready = 1'b1;
  logic [143:0] intensity_in = '0;
  wire  [143:0] intensity_out;
  wire  [7:0]   scan_out;

  integer cycles = 300;
  integer shown = 0;
  integer faults = 0;
  integer samples = 0;
  integer data_unknown_idle = 0;
  integer status_words = 0;
  integer waited;
  bit     checking = 1'b0;
  string  phase = "reset";

  tdca dut (
    .clk_core      (clk_core),
    .clk_fmt       (clk_fmt),
    .rst_core_n    (rst_core_n),
    .rst_fmt_n     (rst_fmt_n),
    .pixel_edge    (pixel_edge),
    .tdc_edge      (tdc_edge),
    .tdc_valid     (tdc_valid),
    .tdc_code      (tdc_code),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .readout_valid (readout_valid),
    .readout_data  (readout_data),
    .readout_first (readout_first),
    .readout_ready (readout_ready),
    .intensity_in  (intensity_in),
    .intensity_out (intensity_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Run both clocks from the start
  always #5 clk_core = ~clk_core;
  always #6.25 clk_fmt = ~clk_fmt;

  // Keep the pixel lines and the intensity bus moving with known values
  always @(posedge clk_core) pixel_edge <= {8{$urandom}};
  always @(posedge clk_fmt) intensity_in <= {5{$urandom}};

  task automatic report(input string name, input string value);
    faults++;
    if (shown < 20) begin
      shown++;
      $display("reset x bench: unknown %s in %s at %0t: %s", name, phase, $time, value);
    end
  endtask

  task automatic sample();
    if (!checking)
      return;
    samples++;
    if ($isunknown(cmd_ready))
      report("cmd_ready", $sformatf("%b", cmd_ready));
    if ($isunknown(readout_valid))
      report("readout_valid", $sformatf("%b", readout_valid));
    if ($isunknown(tdc_edge))
      report("tdc_edge", $sformatf("%b", tdc_edge));
    if ($isunknown(intensity_out))
      report("intensity_out", $sformatf("%b", intensity_out));
    if (readout_valid === 1'b1 && $isunknown(readout_data))
      report("readout_data", $sformatf("%b", readout_data));
    if (readout_valid === 1'b1 && $isunknown(readout_first))
      report("readout_first", $sformatf("%b", readout_first));
    if (readout_valid === 1'b0 && $isunknown(readout_data))
      data_unknown_idle++;
  endtask

  always @(negedge clk_core) sample();
  always @(negedge clk_fmt) sample();

  // Count the status frame's words
  always @(posedge clk_fmt)
    if (checking && readout_valid === 1'b1 && readout_ready)
      status_words++;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $timeformat(-9, 1, " ns", 0);

    // Assert both resets by an edge, which a start value would not give
    #1 rst_core_n = 1'b0;
    rst_fmt_n = 1'b0;

    // Check from two cycles into reset, since every output is fixed while in reset too
    repeat (2) @(posedge clk_core);
    checking = 1'b1;
    repeat (6) @(posedge clk_core);
    #3 rst_core_n = 1'b1;
    $display("reset x bench: clk_core reset released at %0t", $time);
    @(posedge clk_fmt);
    #4 rst_fmt_n = 1'b1;
    $display("reset x bench: clk_fmt reset released at %0t", $time);
    phase = "functional use";

    // Ask for a status frame, so that readout_data is checked while valid
    repeat (40) @(posedge clk_core);
    #1 cmd_valid = 1'b1;
    cmd_data = STATUS_HEADER;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (cmd_ready !== 1'b1 && waited < 100);
    #1 cmd_valid = 1'b0;
    cmd_data = '0;
    if (waited < 100)
      $display("reset x bench: status command sent at %0t", $time);
    else
      $display("reset x bench: cmd_ready stayed low, no status command sent");

    repeat (cycles) @(posedge clk_core);
    $display("reset x bench: done, %0d samples, %0d unknown, %0d status words, %0d idle samples with readout_data unknown",
             samples, faults, status_words, data_unknown_idle);
    $finish;
  end

endmodule
