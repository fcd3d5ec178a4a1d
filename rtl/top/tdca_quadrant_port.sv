// Quadrant interface register stage

module tdca_quadrant_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid_in,
  input  logic        cfg_all_in,
  input  logic [1:0]  cfg_quadrant_in,
  input  logic [7:0]  cfg_addr_in,
  input  logic [31:0] cfg_data_in,
  output logic        cfg_valid_out,
  output logic        cfg_all_out,
  output logic [1:0]  cfg_quadrant_out,
  output logic [7:0]  cfg_addr_out,
  output logic [31:0] cfg_data_out,

  input  logic        acquire_in,
  input  logic        clear_in,
  input  logic        readout_in,
  input  logic        abort_in,
  input  logic        bist_start_in,
  output logic        acquire_out,
  output logic        clear_out,
  output logic        readout_out,
  output logic        abort_out,
  output logic        bist_start_out,

  input  logic        drained_in,
  input  logic        busy_in,
  input  logic        rejected_in,
  input  logic [15:0] dropped_in,
  input  logic        bist_done_in,
  input  logic [3:0]  bist_fail_in,
  output logic        drained_out,
  output logic        busy_out,
  output logic        rejected_out,
  output logic [15:0] dropped_out,
  output logic        bist_done_out,
  output logic [3:0]  bist_fail_out,

  input  logic        hist_valid_in,
  output logic        hist_ready_in,
  input  logic [31:0] hist_data_in,
  input  logic        hist_last_in,
  output logic        hist_valid_out,
  input  logic        hist_ready_out,
  output logic [31:0] hist_data_out,
  output logic        hist_last_out
);

  // Configuration bus and controls towards the quadrant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_out <= 1'b0;
      cfg_all_out <= 1'b0;
      cfg_quadrant_out <= '0;
      cfg_addr_out <= '0;
      cfg_data_out <= '0;
      acquire_out <= 1'b0;
      clear_out <= 1'b0;
      readout_out <= 1'b0;
      abort_out <= 1'b0;
      bist_start_out <= 1'b0;
    end else begin
      cfg_valid_out <= cfg_valid_in;
      cfg_all_out <= cfg_all_in;
      cfg_quadrant_out <= cfg_quadrant_in;
      cfg_addr_out <= cfg_addr_in;
      cfg_data_out <= cfg_data_in;
      acquire_out <= acquire_in;
      clear_out <= clear_in;
      readout_out <= readout_in;
      abort_out <= abort_in;
      bist_start_out <= bist_start_in;
    end
  end

  // Status from the quadrant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_out <= 1'b0;
      busy_out <= 1'b0;
      rejected_out <= 1'b0;
      dropped_out <= '0;
      bist_done_out <= 1'b0;
      bist_fail_out <= '0;
    end else begin
      drained_out <= drained_in;
      busy_out <= busy_in;
      rejected_out <= rejected_in;
      dropped_out <= dropped_in;
      bist_done_out <= bist_done_in;
      bist_fail_out <= bist_fail_in;
    end
  end

  // Histogram stream, emptied while an abort is on its way to the quadrant
  tdca_stream_register #(.WIDTH(33)) u_hist (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (abort_in || abort_out),
    .in_valid  (hist_valid_in),
    .in_ready  (hist_ready_in),
    .in_data   ({hist_last_in, hist_data_in}),
    .out_valid (hist_valid_out),
    .out_ready (hist_ready_out),
    .out_data  ({hist_last_out, hist_data_out})
  );

endmodule
