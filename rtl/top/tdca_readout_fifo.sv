// Readout FIFO

module tdca_readout_fifo (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        write_rst_n,
  input  logic        clk_fmt,
  input  logic        read_rst_n,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,
  input  logic        write_hold,
  output logic        write_open,
  output logic        holding,

  output logic        readout_valid,
  output logic [63:0] readout_data,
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

  // Write side

  logic        write_up;
  logic        read_up;
  logic        read_up_seen;
  logic        read_busy;
  logic        read_busy_seen;
  logic [8:0]  read_gray;
  logic [8:0]  read_gray_seen;
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [8:0]  write_gray;
  logic        accept;
  logic        full_next;
  logic        stage_valid;
  logic [7:0]  stage_addr;
  logic [63:0] stage_data;

  tdca_sync #(.WIDTH(1)) u_sync_read_up (
    .clk   (clk_core),
    .rst_n (write_rst_n),
    .d     (read_up),
    .q     (read_up_seen)
  );

  tdca_sync #(.WIDTH(9)) u_sync_read_gray (
    .clk   (clk_core),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  tdca_sync #(.WIDTH(1)) u_sync_read_busy (
    .clk   (clk_core),
    .rst_n (write_rst_n),
    .d     (read_busy),
    .q     (read_busy_seen)
  );

  assign write_open = read_up_seen;
  assign accept = write_valid && write_ready;
  assign write_pointer_next = write_pointer + {8'd0, accept};
  assign full_next = to_gray(write_pointer_next) == {~read_gray_seen[8:7], read_gray_seen[6:0]};

  // Mark the write side alive
  always_ff @(posedge clk_core or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_up <= 1'b0;
    end else begin
      write_up <= 1'b1;
    end
  end

  // Stage the write, macro pins from flops
  always_ff @(posedge clk_core or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      stage_valid <= 1'b0;
      stage_addr <= '0;
      stage_data <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer);
      stage_valid <= accept;
      stage_addr <= write_pointer[7:0];
      stage_data <= write_data;
    end
  end

  // These two flags are reset by the core reset alone. A formatter reset
  // clears the write side asynchronously, and each of these single flops is
  // where the merge and the BIST controller see that change, so none of their
  // registers samples the write side directly.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ready <= 1'b0;
      holding <= 1'b0;
    end else begin
      write_ready <= read_up_seen && !write_hold && !full_next;
      holding <= to_gray(write_pointer_next) != read_gray_seen || read_busy_seen;
    end
  end

  // Read side

  logic        write_up_seen;
  logic [8:0]  write_gray_seen;
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_next;
  logic        not_empty;
  logic        issue;
  logic        pending;
  logic        held_valid;
  logic [63:0] held_data;
  logic        pop;
  logic [1:0]  out_count;
  logic [1:0]  kept;
  logic        move;
  logic        valid_second;
  logic [63:0] data_second;

  tdca_sync #(.WIDTH(1)) u_sync_write_up (
    .clk   (clk_fmt),
    .rst_n (read_rst_n),
    .d     (write_up),
    .q     (write_up_seen)
  );

  tdca_sync #(.WIDTH(9)) u_sync_write_gray (
    .clk   (clk_fmt),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // Mark the read side alive
  always_ff @(posedge clk_fmt or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_up <= 1'b0;
    end else begin
      read_up <= 1'b1;
    end
  end

  // Issue a read only when the output register will have room for it. The
  // data sits on B_DOUT after the read, is taken into the held register on the
  // next edge and moves to the output register on the edge after that.
  assign not_empty = read_gray != write_gray_seen;
  assign out_count = {1'b0, readout_valid} + {1'b0, valid_second};
  assign pop = readout_valid && readout_ready;
  assign kept = out_count - {1'b0, pop};
  assign move = held_valid && kept != 2'd2;
  assign issue = write_up_seen && !read_hold && not_empty && ({1'b0, pending} + {1'b0, held_valid} + kept) <= 2'd2;
  assign read_pointer_next = read_pointer + {8'd0, issue};

  always_ff @(posedge clk_fmt or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      pending <= 1'b0;
      held_valid <= 1'b0;
      read_busy <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      pending <= issue;
      held_valid <= pending || (held_valid && !move);
      read_busy <= not_empty || pending || held_valid || readout_valid;
    end
  end

  // Capture B_DOUT with no logic in front
  always_ff @(posedge clk_fmt or negedge read_rst_n) begin
    if (!read_rst_n) begin
      held_data <= '0;
    end else begin
      held_data <= b_dout;
    end
  end

  // Two-entry output register
  always_ff @(posedge clk_fmt or negedge read_rst_n) begin
    if (!read_rst_n) begin
      readout_valid <= 1'b0;
      readout_data <= '0;
      valid_second <= 1'b0;
      data_second <= '0;
    end else begin
      if (pop) begin
        readout_valid <= valid_second || move;
        readout_data <= valid_second ? data_second : held_data;
        valid_second <= valid_second && move;
        if (valid_second && move) begin
          data_second <= held_data;
        end
      end else if (move) begin
        if (readout_valid) begin
          valid_second <= 1'b1;
          data_second <= held_data;
        end else begin
          readout_valid <= 1'b1;
          readout_data <= held_data;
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
