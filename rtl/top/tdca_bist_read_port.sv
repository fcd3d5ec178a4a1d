// FIFO read-port BIST on the formatter clock

module tdca_bist_read_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  output logic        reply,
  output logic [1:0]  fail,
  output logic        read_hold,

  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_din,
  input  logic [63:0] dout
);

  logic       request_seen;
  logic       request_q;
  logic       request_qq;
  logic       start;
  logic       started;
  logic       finished;
  logic       bist_en_q;
  logic       engine_busy;
  logic       engine_done;
  logic [1:0] engine_fail;

  tdca_sync #(.WIDTH(1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Start two cycles after the request arrives, so the functional reads are
  // already held off before the engine raises BIST_EN.
  assign start = request_q && !request_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_qq <= 1'b0;
      bist_en_q <= 1'b0;
      started <= 1'b0;
      finished <= 1'b0;
      fail <= '0;
      reply <= 1'b0;
      read_hold <= 1'b0;
    end else begin
      request_q <= request_seen;
      request_qq <= request_q;
      bist_en_q <= bist_en;
      if (!request_seen) begin
        started <= 1'b0;
      end else if (start) begin
        started <= 1'b1;
      end
      finished <= request_seen && started && engine_done;
      if (started && engine_done) begin
        fail <= engine_fail;
      end
      reply <= finished;
      read_hold <= request_seen || request_q || engine_busy || bist_en || bist_en_q;
    end
  end

  tdca_bist_march #(
    .ADDR_BITS (8),
    .MEMS      (2)
  ) u_march_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .busy     (engine_busy),
    .done     (engine_done),
    .fail     (engine_fail),
    .bist_en  (bist_en),
    .mem_men  (bist_men),
    .mem_wen  (bist_wen),
    .mem_ren  (bist_ren),
    .mem_addr (bist_addr),
    .mem_din  (bist_din),
    .mem_dout (dout)
  );

endmodule
