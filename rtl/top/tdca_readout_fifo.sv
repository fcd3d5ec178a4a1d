// Readout FIFO

module tdca_readout_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_fmt,
  input  logic        fmt_rst_n,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,
  input  logic        write_hold,
  output logic        write_open,
  output logic        holding,

  output logic        readout_valid,
  output logic [63:0] readout_data,
  output logic        readout_first,
  input  logic        readout_ready,
  input  logic        read_hold,

  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  output logic [63:0] a_dout,

  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  output logic [63:0] b_dout
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  // Each side is reset by its own clock's reset alone. A side that comes out
  // of reset raises its flush request, and the other side empties itself on
  // its own clock and acknowledges. Neither side writes or reads until both
  // handshakes are over, so no register of one side ever samples the other
  // side while it changes asynchronously.

  // Write side

  logic        write_request;
  logic        write_ack;
  logic        read_request_seen;
  logic        read_ack_seen;
  logic        write_flushing;
  logic        read_busy;
  logic        read_busy_seen;
  logic [8:0]  read_gray;
  logic [8:0]  read_gray_seen;
  logic [8:0]  read_gray_late;
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [8:0]  write_gray;
  logic        accept;
  logic        full_next;
  logic        stage_valid;
  logic [7:0]  stage_addr;
  logic [63:0] stage_data;
  logic        read_request;
  logic        read_ack;

  tdca_sync #(.WIDTH(2)) u_sync_read_flush (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({read_request, read_ack}),
    .q     ({read_request_seen, read_ack_seen})
  );

  tdca_sync #(.WIDTH(9)) u_sync_read_gray (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  tdca_sync #(.WIDTH(1)) u_sync_read_busy (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_busy),
    .q     (read_busy_seen)
  );

  assign write_flushing = write_request || write_ack || read_request_seen || read_ack_seen;
  assign accept = write_valid && write_ready;
  assign write_pointer_next = write_pointer + {8'd0, accept};
  assign full_next = to_gray(write_pointer_next) == {~read_gray_late[8:7], read_gray_late[6:0]};

  // Flush handshake, the request raised by this side's reset
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_request <= 1'b1;
      write_ack <= 1'b0;
    end else begin
      if (read_ack_seen) begin
        write_request <= 1'b0;
      end
      write_ack <= read_request_seen;
    end
  end

  // Use the read pointer a cycle after the flush request that travels with
  // it, so a pointer caught in its jump to zero is never used.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_gray_late <= '0;
    end else begin
      read_gray_late <= read_gray_seen;
    end
  end

  // Stage the write, macro pins from flops
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      stage_valid <= 1'b0;
      stage_addr <= '0;
      stage_data <= '0;
    end else if (write_flushing) begin
      write_pointer <= '0;
      write_gray <= '0;
      stage_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer);
      stage_valid <= accept;
      stage_addr <= write_pointer[7:0];
      stage_data <= write_data;
    end
  end

  // Flags towards the merge and the BIST controller
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ready <= 1'b0;
      write_open <= 1'b0;
      holding <= 1'b1;
    end else begin
      write_ready <= !write_flushing && !write_hold && !full_next;
      write_open <= !write_flushing;
      holding <= write_flushing || to_gray(write_pointer_next) != read_gray_late || read_busy_seen;
    end
  end

  // Read side

  logic        write_request_seen;
  logic        write_ack_seen;
  logic        read_flushing;
  logic [8:0]  write_gray_seen;
  logic [8:0]  write_gray_late;
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_next;
  logic        not_empty;
  logic        issue;
  logic        pending;
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_first;
  logic        first;
  logic [5:0]  frame_left;
  logic        pop;
  logic [1:0]  out_count;
  logic [1:0]  kept;
  logic        move;
  logic        valid_second;
  logic [63:0] data_second;
  logic        first_second;

  tdca_sync #(.WIDTH(2)) u_sync_write_flush (
    .clk   (clk_fmt),
    .rst_n (fmt_rst_n),
    .d     ({write_request, write_ack}),
    .q     ({write_request_seen, write_ack_seen})
  );

  tdca_sync #(.WIDTH(9)) u_sync_write_gray (
    .clk   (clk_fmt),
    .rst_n (fmt_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign read_flushing = read_request || read_ack || write_request_seen || write_ack_seen;

  // Flush handshake, the request raised by this side's reset
  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      read_request <= 1'b1;
      read_ack <= 1'b0;
    end else begin
      if (write_ack_seen) begin
        read_request <= 1'b0;
      end
      read_ack <= write_request_seen;
    end
  end

  // Use the write pointer a cycle after its flush request, as on the write side
  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      write_gray_late <= '0;
    end else begin
      write_gray_late <= write_gray_seen;
    end
  end

  // Issue a read only when the output register will have room for it. The
  // data sits on B_DOUT after the read, is taken into the held register on the
  // next edge and moves to the output register on the edge after that.
  assign not_empty = read_gray != write_gray_late;
  assign out_count = {1'b0, readout_valid} + {1'b0, valid_second};
  assign pop = readout_valid && readout_ready;
  assign kept = out_count - {1'b0, pop};
  assign move = held_valid && kept != 2'd2;
  assign issue = !read_flushing && !read_hold && not_empty && ({1'b0, pending} + {1'b0, held_valid} + kept) <= 2'd2;
  assign read_pointer_next = read_pointer + {8'd0, issue};

  // A flush drops the reads in flight but keeps the output register, whose
  // words have already been offered or are next in line.
  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      pending <= 1'b0;
      held_valid <= 1'b0;
      read_busy <= 1'b0;
    end else if (read_flushing) begin
      read_pointer <= '0;
      read_gray <= '0;
      pending <= 1'b0;
      held_valid <= 1'b0;
      read_busy <= readout_valid;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      pending <= issue;
      held_valid <= pending || (held_valid && !move);
      read_busy <= not_empty || pending || held_valid || readout_valid;
    end
  end

  // Count the words left in the frame, from each header's type, so the
  // first word of every frame is marked. After a flush the next word read is
  // a header.
  assign first = frame_left == 6'd0;

  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      frame_left <= '0;
    end else if (read_flushing) begin
      frame_left <= '0;
    end else if (pending) begin
      if (!first) begin
        frame_left <= frame_left - 6'd1;
      end else if (b_dout[63:60] == 4'h2) begin
        frame_left <= 6'd3;
      end else begin
        frame_left <= 6'd32;
      end
    end
  end

  // Capture B_DOUT with no logic in front
  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      held_data <= '0;
      held_first <= 1'b0;
    end else begin
      held_data <= b_dout;
      if (pending) begin
        held_first <= first;
      end
    end
  end

  // Two-entry output register
  always_ff @(posedge clk_fmt or negedge fmt_rst_n) begin
    if (!fmt_rst_n) begin
      readout_valid <= 1'b0;
      readout_data <= '0;
      readout_first <= 1'b0;
      valid_second <= 1'b0;
      data_second <= '0;
      first_second <= 1'b0;
    end else begin
      if (pop) begin
        readout_valid <= valid_second || move;
        readout_data <= valid_second ? data_second : held_data;
        readout_first <= valid_second ? first_second : held_first;
        valid_second <= valid_second && move;
        if (valid_second && move) begin
          data_second <= held_data;
          first_second <= held_first;
        end
      end else if (move) begin
        if (readout_valid) begin
          valid_second <= 1'b1;
          data_second <= held_data;
          first_second <= held_first;
        end else begin
          readout_valid <= 1'b1;
          readout_data <= held_data;
          readout_first <= held_first;
        end
      end
    end
  end

  // Memories, low word and high word side by side

  tdca_sram_256x32 u_sram_low (
    .a_clk       (clk_core),
    .a_men       (stage_valid),
    .a_wen       (stage_valid),
    .a_ren       (1'b0),
    .a_addr      (stage_addr),
    .a_din       (stage_data[31:0]),
    .a_dout      (a_dout[31:0]),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_clk       (clk_fmt),
    .b_men       (issue),
    .b_wen       (1'b0),
    .b_ren       (issue),
    .b_addr      (read_pointer[7:0]),
    .b_din       (32'd0),
    .b_dout      (b_dout[31:0]),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  tdca_sram_256x32 u_sram_high (
    .a_clk       (clk_core),
    .a_men       (stage_valid),
    .a_wen       (stage_valid),
    .a_ren       (1'b0),
    .a_addr      (stage_addr),
    .a_din       (stage_data[63:32]),
    .a_dout      (a_dout[63:32]),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_clk       (clk_fmt),
    .b_men       (issue),
    .b_wen       (1'b0),
    .b_ren       (issue),
    .b_addr      (read_pointer[7:0]),
    .b_din       (32'd0),
    .b_dout      (b_dout[63:32]),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

endmodule
