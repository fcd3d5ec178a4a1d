// BIST controller

module tdca_bist_control (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_fmt,
  input  logic        fmt_rst_n,

  input  logic        bist_request,
  input  logic [3:0]  quadrant_free,
  input  logic        merge_idle,
  input  logic        fifo_holding,
  input  logic        fifo_open,

  output logic        bist_start,
  input  logic [3:0]  quadrant_done,
  input  logic [15:0] quadrant_fail,
  input  logic [3:0]  rejected,

  output logic        write_hold,
  output logic        read_hold,

  output logic        a_bist_en,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic [7:0]  a_bist_addr,
  output logic [31:0] a_bist_din,
  input  logic [63:0] a_dout,

  output logic        b_bist_en,
  output logic        b_bist_men,
  output logic        b_bist_wen,
  output logic        b_bist_ren,
  output logic [7:0]  b_bist_addr,
  output logic [31:0] b_bist_din,
  input  logic [63:0] b_dout,

  output logic        running,
  output logic        finished,
  output logic [17:0] result,
  output logic        refused,
  output logic [3:0]  refused_quadrant
);

  typedef enum logic [2:0] {
    FIFO_IDLE  = 3'd0,
    FIFO_ENTER = 3'd1,
    FIFO_WRITE = 3'd2,
    FIFO_READ  = 3'd3,
    FIFO_LEAVE = 3'd4,
    FIFO_DONE  = 3'd5
  } fifo_state_t;

  localparam logic [3:0] QUADRANT_WINDOW = 4'd15;

  fifo_state_t fifo_state;
  logic        fifo_hold;
  logic        read_hold_seen;
  logic [2:0]  timer;
  logic [3:0]  window;
  logic [3:0]  rejected_mark;
  logic        fault;
  logic        start_write;
  logic [1:0]  fail_write;
  logic [1:0]  fail_read;
  logic        request_read;
  logic        reply_seen;
  logic [1:0]  fail_read_seen;
  logic        accept;
  logic        quadrants_done;
  logic [15:0] quadrant_result;

  logic        write_busy;
  logic        write_done;
  logic [1:0]  write_fail;

  assign accept = bist_request && !running && (&quadrant_free) && merge_idle && !fifo_holding;
  assign quadrants_done = window == 4'd0 && (&(quadrant_done | rejected_mark));

  // A quadrant that ignored its start was not tested, so all its banks
  // are reported as failed.
  for (genvar q = 0; q < 4; q++) begin : g_result
    assign quadrant_result[4*q +: 4] = rejected_mark[q] ? 4'hF : quadrant_fail[4*q +: 4];
  end

  // Accept or refuse, and collect the result
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      result <= '0;
      refused <= 1'b0;
      refused_quadrant <= '0;
      bist_start <= 1'b0;
      window <= '0;
      rejected_mark <= '0;
      fault <= 1'b0;
    end else begin
      refused <= 1'b0;
      refused_quadrant <= '0;
      bist_start <= 1'b0;
      if (window != 4'd0) begin
        window <= window - 4'd1;
      end
      if (window != 4'd0) begin
        rejected_mark <= rejected_mark | rejected;
      end
      if (running && !fifo_open) begin
        fault <= 1'b1;
      end
      if (accept) begin
        running <= 1'b1;
        finished <= 1'b0;
        result <= '0;
        bist_start <= 1'b1;
        window <= QUADRANT_WINDOW;
        rejected_mark <= '0;
        fault <= !fifo_open;
      end else if (bist_request) begin
        refused <= 1'b1;
        refused_quadrant <= ~quadrant_free;
      end
      if (running && fifo_state == FIFO_DONE && quadrants_done) begin
        running <= 1'b0;
        finished <= 1'b1;
        result <= {fail_write | fail_read | {2{fault}}, quadrant_result};
      end
    end
  end

  // FIFO memories: the write port on this clock, then the read port on the
  // formatter clock
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_state <= FIFO_IDLE;
      timer <= '0;
      fifo_hold <= 1'b0;
      start_write <= 1'b0;
      request_read <= 1'b0;
      fail_write <= '0;
      fail_read <= '0;
    end else begin
      start_write <= 1'b0;
      if (timer != 3'd0) begin
        timer <= timer - 3'd1;
      end
      case (fifo_state)
        FIFO_IDLE: begin
          if (accept) begin
            fifo_hold <= 1'b1;
            fail_write <= '0;
            fail_read <= '0;
            timer <= 3'd4;
            fifo_state <= FIFO_ENTER;
          end
        end
        FIFO_ENTER: begin
          if (timer == 3'd0) begin
            start_write <= 1'b1;
            timer <= 3'd3;
            fifo_state <= FIFO_WRITE;
          end
        end
        FIFO_WRITE: begin
          if (timer == 3'd0 && !write_busy && write_done) begin
            fail_write <= write_fail;
            request_read <= 1'b1;
            fifo_state <= FIFO_READ;
          end
        end
        FIFO_READ: begin
          if (fault || !fifo_open) begin
            request_read <= 1'b0;
            timer <= 3'd4;
            fifo_state <= FIFO_LEAVE;
          end else if (reply_seen) begin
            fail_read <= fail_read_seen;
            request_read <= 1'b0;
            timer <= 3'd4;
            fifo_state <= FIFO_LEAVE;
          end
        end
        FIFO_LEAVE: begin
          if (timer == 3'd0) begin
            fifo_hold <= 1'b0;
            fifo_state <= FIFO_DONE;
          end
        end
        FIFO_DONE: begin
          if (running && quadrants_done) begin
            fifo_state <= FIFO_IDLE;
          end
        end
        default: begin
          fifo_state <= FIFO_IDLE;
        end
      endcase
    end
  end

  tdca_bist_march #(
    .ADDR_BITS (8),
    .MEMS      (2)
  ) u_march_write (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .start    (start_write),
    .busy     (write_busy),
    .done     (write_done),
    .fail     (write_fail),
    .bist_en  (a_bist_en),
    .mem_men  (a_bist_men),
    .mem_wen  (a_bist_wen),
    .mem_ren  (a_bist_ren),
    .mem_addr (a_bist_addr),
    .mem_din  (a_bist_din),
    .mem_dout (a_dout)
  );

  // Formatter side: the request crosses there, reply and result come back.
  // The result bits are stable a cycle before the reply rises.
  logic       reply;
  logic [1:0] fail_read_port;

  tdca_bist_read_port u_read_port (
    .clk       (clk_fmt),
    .rst_n     (fmt_rst_n),
    .request   (request_read),
    .reply     (reply),
    .fail      (fail_read_port),
    .read_hold (read_hold),
    .bist_en   (b_bist_en),
    .bist_men  (b_bist_men),
    .bist_wen  (b_bist_wen),
    .bist_ren  (b_bist_ren),
    .bist_addr (b_bist_addr),
    .bist_din  (b_bist_din),
    .dout      (b_dout)
  );

  tdca_sync #(.WIDTH(3)) u_sync_reply (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({fail_read_port, reply}),
    .q     ({fail_read_seen, reply_seen})
  );

  // Keep writes out while the read-port engine still runs, which it can
  // after a core reset alone has cleared this side.
  tdca_sync #(.WIDTH(1)) u_sync_read_hold (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_hold),
    .q     (read_hold_seen)
  );

  assign write_hold = fifo_hold || read_hold_seen;

endmodule
