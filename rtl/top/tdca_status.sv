// Quadrant state view and status words

module tdca_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  acquire,
  input  logic [3:0]  drained,
  input  logic [3:0]  busy,
  input  logic [3:0]  rejected,
  input  logic [63:0] dropped,
  input  logic [3:0]  clear_sent,
  input  logic [3:0]  readout_sent,
  input  logic        bist_sent,
  output logic [3:0]  quadrant_free,
  output logic [3:0]  quadrant_busy,

  input  logic [3:0]  refused_by_decoder,
  input  logic [3:0]  refused_by_merge,
  input  logic [3:0]  refused_by_bist,
  input  logic        unknown_opcode,
  input  logic        readout_overlap,
  input  logic        readout_cut,
  input  logic        bist_refused,
  input  logic        bist_running,
  input  logic        bist_finished,
  input  logic [17:0] bist_result,

  input  logic        status_written,
  output logic [63:0] status_word0,
  output logic [63:0] status_word1,
  output logic [63:0] status_word2
);

  // Hold off each quadrant for a few cycles after a control changes, until
  // its own drained and busy outputs have come back through both register
  // stages.
  localparam logic [2:0] SETTLE = 3'd7;

  logic [3:0] acquire_q;
  logic [2:0] settle [4];
  logic [3:0] quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_q <= '0;
    end else begin
      acquire_q <= acquire;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_settle
    logic touched;

    assign touched = clear_sent[q] || readout_sent[q] || bist_sent || acquire[q] != acquire_q[q];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        settle[q] <= '0;
      end else if (touched) begin
        settle[q] <= SETTLE;
      end else if (settle[q] != 3'd0) begin
        settle[q] <= settle[q] - 3'd1;
      end
    end

    assign quiet[q] = settle[q] == 3'd0;
  end

  logic [3:0] sent;

  assign sent = clear_sent | readout_sent | {4{bist_sent}};
  assign quadrant_busy = busy | ~quiet | sent;
  assign quadrant_free = drained & ~quadrant_busy & ~acquire & ~acquire_q;

  // Sticky flags, cleared by the status frame that reports them
  logic [3:0] refused_flag;
  logic       unknown_flag;
  logic       overlap_flag;
  logic       cut_flag;
  logic       bist_refused_flag;
  logic [3:0] refused_event;

  assign refused_event = refused_by_decoder | refused_by_merge | refused_by_bist | rejected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_flag <= '0;
      unknown_flag <= 1'b0;
      overlap_flag <= 1'b0;
      cut_flag <= 1'b0;
      bist_refused_flag <= 1'b0;
    end else begin
      refused_flag <= (status_written ? 4'd0 : refused_flag) | refused_event;
      unknown_flag <= (unknown_flag && !status_written) || unknown_opcode;
      overlap_flag <= (overlap_flag && !status_written) || readout_overlap;
      cut_flag <= (cut_flag && !status_written) || readout_cut;
      bist_refused_flag <= (bist_refused_flag && !status_written) || bist_refused;
    end
  end

  // Frame words
  for (genvar q = 0; q < 4; q++) begin : g_word0
    assign status_word0[8*q +: 8] = {5'd0, refused_flag[q], drained[q], acquire[q]};
  end

  assign status_word0[63:32] = {26'd0, bist_finished, bist_running, bist_refused_flag, cut_flag, overlap_flag, unknown_flag};
  assign status_word1 = {46'd0, bist_result};
  assign status_word2 = dropped;

endmodule
