// Readout merge

module tdca_readout_merge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         readout_request,
  input  logic [3:0]   readout_targets,
  input  logic         status_request,
  output logic         readout_running,
  output logic         idle,

  input  logic [3:0]   quadrant_free,
  input  logic [3:0]   rejected,
  output logic [3:0]   ctl_readout,
  output logic [3:0]   ctl_abort,
  output logic [3:0]   refused,
  output logic         cut_short,

  input  logic [3:0]   hist_valid,
  output logic [3:0]   hist_ready,
  input  logic [127:0] hist_data,
  input  logic [3:0]   hist_last,

  output logic         fifo_valid,
  output logic [63:0]  fifo_data,
  input  logic         fifo_ready,
  input  logic         fifo_open,

  input  logic [63:0]  status_word0,
  input  logic [63:0]  status_word1,
  input  logic [63:0]  status_word2,
  output logic         status_written
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    SELECT = 2'd1,
    STREAM = 2'd2,
    STATUS = 2'd3
  } state_t;

  localparam logic [2:0] REJECT_WINDOW = 3'd7;

  state_t      state;
  logic [1:0]  quadrant;
  logic [3:0]  targets;
  logic        readout_pending;
  logic [7:0]  status_count;
  logic [7:0]  status_ahead;
  logic [1:0]  status_index;
  logic        open_q;
  logic        fifo_lost;

  logic [11:0] word_count;
  logic        header_sent;
  logic        low_valid;
  logic [31:0] low_data;
  logic [2:0]  window;

  logic        listening;
  logic        local_ready;
  logic        local_pop;
  logic        can_emit;
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic        pack_ready;
  logic        need_header;
  logic        emit_header;
  logic        take;
  logic        emit_pair;
  logic        emit_status;
  logic        status_done;
  logic        last_target;
  logic [3:0]  from_current;
  logic [3:0]  after_current;
  logic [7:0]  count_after;

  assign fifo_lost = open_q && !fifo_open;
  assign can_emit = !fifo_valid || fifo_ready;

  // Take the current quadrant's stream into a local register stage, so the
  // long wires from the quadrant columns run between flops in both directions.
  assign listening = state == STREAM;

  always_comb begin
    hist_ready = '0;
    hist_ready[quadrant] = listening && local_ready;
  end

  tdca_stream_register #(.WIDTH(33)) u_hist (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (!listening),
    .in_valid  (listening && hist_valid[quadrant]),
    .in_ready  (local_ready),
    .in_data   ({hist_last[quadrant], hist_data[32*quadrant +: 32]}),
    .out_valid (in_valid),
    .out_ready (local_pop),
    .out_data  ({in_last, in_data})
  );

  // Pack two words into one, after a header at the start of each pixel. The
  // header goes out with the pixel's first word, so a quadrant that refuses
  // the start leaves no header behind.
  assign need_header = word_count[5:0] == 6'd0 && !header_sent;
  assign pack_ready = low_valid ? can_emit : (!need_header || can_emit);
  assign emit_header = state == STREAM && need_header && in_valid && can_emit && !fifo_lost;
  assign take = state == STREAM && in_valid && pack_ready && !fifo_lost;
  assign emit_pair = take && low_valid;
  assign emit_status = state == STATUS && can_emit && !fifo_lost;
  assign status_done = emit_status && status_index == 2'd3;
  assign last_target = quadrant == 2'd3;

  // Quadrants that a cut readout leaves unread
  assign from_current = ~((4'b0001 << quadrant) - 4'b0001);
  assign after_current = from_current & ~(4'b0001 << quadrant);
  assign count_after = status_count - {7'd0, status_done};

  // The sticky flags clear on the edge that takes status word 0, so an
  // event in that cycle stays for the next frame.
  assign status_written = emit_status && status_index == 2'd1;

  assign local_pop = state == STREAM && pack_ready && !fifo_lost;

  assign readout_running = readout_pending;
  assign idle = state == IDLE && !readout_pending && status_count == 8'd0 && !fifo_valid;

  // Status requests, with the number that came before the pending readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_count <= '0;
      status_ahead <= '0;
    end else begin
      if (status_request && count_after != 8'hFF) begin
        status_count <= count_after + 8'd1;
      end else begin
        status_count <= count_after;
      end
      if (readout_request) begin
        status_ahead <= count_after;
      end else if (status_done && status_ahead != 8'd0) begin
        status_ahead <= status_ahead - 8'd1;
      end
    end
  end

  // Sequence readouts and status frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      quadrant <= '0;
      targets <= '0;
      readout_pending <= 1'b0;
      status_index <= '0;
      open_q <= 1'b0;
      word_count <= '0;
      header_sent <= 1'b0;
      window <= '0;
      ctl_readout <= '0;
      ctl_abort <= '0;
      refused <= '0;
      cut_short <= 1'b0;
    end else begin
      open_q <= fifo_open;
      ctl_readout <= '0;
      ctl_abort <= '0;
      refused <= '0;
      cut_short <= 1'b0;
      if (window != 3'd0) begin
        window <= window - 3'd1;
      end
      if (readout_request) begin
        readout_pending <= 1'b1;
        targets <= readout_targets;
      end
      case (state)
        IDLE: begin
          quadrant <= '0;
          if (readout_pending && status_ahead == 8'd0) begin
            state <= SELECT;
          end else if (status_count != 8'd0) begin
            state <= STATUS;
            status_index <= '0;
          end
        end
        SELECT: begin
          if (fifo_lost) begin
            // A target that was not drained is still refused when the
            // readout is cut before reaching it.
            cut_short <= 1'b1;
            refused <= targets & from_current & ~quadrant_free;
            readout_pending <= 1'b0;
            state <= IDLE;
          end else if (targets[quadrant] && quadrant_free[quadrant]) begin
            ctl_readout[quadrant] <= 1'b1;
            window <= REJECT_WINDOW;
            word_count <= '0;
            header_sent <= 1'b0;
            state <= STREAM;
          end else begin
            refused[quadrant] <= targets[quadrant];
            quadrant <= quadrant + 2'd1;
            if (last_target) begin
              readout_pending <= 1'b0;
              state <= IDLE;
            end
          end
        end
        STREAM: begin
          if (fifo_lost) begin
            // Stop the quadrant, so that its unread words keep their counts
            ctl_abort[quadrant] <= 1'b1;
            cut_short <= 1'b1;
            refused <= targets & after_current & ~quadrant_free;
            readout_pending <= 1'b0;
            state <= IDLE;
          end else if (window != 3'd0 && rejected[quadrant] && word_count == 12'd0) begin
            quadrant <= quadrant + 2'd1;
            state <= last_target ? IDLE : SELECT;
            readout_pending <= !last_target;
          end else begin
            if (emit_header) begin
              header_sent <= 1'b1;
            end
            if (take) begin
              word_count <= word_count + 12'd1;
              if (word_count[5:0] == 6'd63) begin
                header_sent <= 1'b0;
              end
              if (in_last) begin
                quadrant <= quadrant + 2'd1;
                state <= last_target ? IDLE : SELECT;
                readout_pending <= !last_target;
              end
            end
          end
        end
        STATUS: begin
          if (fifo_lost) begin
            status_index <= '0;
          end else if (emit_status) begin
            status_index <= status_index + 2'd1;
            if (status_done) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Low half of the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_data <= '0;
    end else if (fifo_lost || state != STREAM) begin
      low_valid <= 1'b0;
    end else if (take) begin
      low_valid <= !low_valid;
      low_data <= in_data;
    end
  end

  // Word towards the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= 1'b0;
      fifo_data <= '0;
    end else begin
      if (fifo_lost) begin
        fifo_valid <= 1'b0;
      end else if (emit_header) begin
        fifo_valid <= 1'b1;
        fifo_data <= {4'h1, quadrant, word_count[9:6], word_count[11:10], 52'd0};
      end else if (emit_pair) begin
        fifo_valid <= 1'b1;
        fifo_data <= {in_data, low_data};
      end else if (emit_status) begin
        fifo_valid <= 1'b1;
        case (status_index)
          2'd0: begin
            fifo_data <= {4'h2, 60'd0};
          end
          2'd1: begin
            fifo_data <= status_word0;
          end
          2'd2: begin
            fifo_data <= status_word1;
          end
          default: begin
            fifo_data <= status_word2;
          end
        endcase
      end else if (fifo_ready) begin
        fifo_valid <= 1'b0;
      end
    end
  end

endmodule
