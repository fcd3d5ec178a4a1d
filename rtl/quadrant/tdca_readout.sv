// Histogram readout and clear sequencer

module tdca_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_start,
  input  logic         readout_start,
  input  logic         readout_abort,
  input  logic         clear_on_read,
  output logic         busy,

  output logic [3:0]   read_enable,
  output logic [9:0]   read_address,
  input  logic [127:0] read_data,
  output logic [3:0]   zero_enable,
  output logic [9:0]   zero_address,

  output logic         hist_valid,
  input  logic         hist_ready,
  output logic [31:0]  hist_data,
  output logic         hist_last
);

  // Hold the three reads in flight and the word on the stream, for one word a cycle
  localparam int DEPTH = 4;

  logic        reading;
  logic        issuing;
  logic        clear_after_read;
  logic [11:0] read_count;
  logic        clearing;
  logic [9:0]  clear_count;

  logic        request_valid;
  logic [1:0]  request_bank;
  logic        request_last;
  logic        fetch_valid;
  logic [1:0]  fetch_bank;
  logic        fetch_last;
  logic        arrive_valid;
  logic [1:0]  arrive_bank;
  logic        arrive_last;
  logic [31:0] arrive_data;

  logic [31:0] buffer_data [DEPTH];
  logic        buffer_last [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  buffer_count;
  logic [2:0]  occupancy;
  logic        pop;
  logic        issue;

  // Count the words buffered or on their way, so a stalled stream never overflows the buffer
  assign pop = hist_valid && hist_ready;
  assign occupancy = buffer_count + 3'(request_valid) + 3'(fetch_valid) + 3'(arrive_valid);
  assign issue = issuing && !readout_abort && (occupancy < 3'(DEPTH) || (pop && occupancy == 3'(DEPTH)));

  // Walk banks 0 to 3, words 0 to 1023
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      issuing <= 1'b0;
      clear_after_read <= 1'b0;
      read_count <= '0;
      request_valid <= 1'b0;
      request_bank <= '0;
      request_last <= 1'b0;
      read_address <= '0;
    end else begin
      if (readout_start && !busy) begin
        reading <= 1'b1;
        issuing <= 1'b1;
        clear_after_read <= clear_on_read;
        read_count <= '0;
      end else if (readout_abort) begin
        reading <= 1'b0;
        issuing <= 1'b0;
      end else if (issue) begin
        read_count <= read_count + 12'd1;
        if (read_count == 12'hFFF) begin
          issuing <= 1'b0;
        end
      end
      if (pop && hist_last) begin
        reading <= 1'b0;
      end
      request_valid <= issue;
      if (issue) begin
        request_bank <= read_count[11:10];
        request_last <= read_count == 12'hFFF;
        read_address <= read_count[9:0];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_read_enable
    assign read_enable[b] = request_valid && request_bank == 2'(b);
  end

  // Follow each read to the bank's output register, and drop the reads in
  // flight on an abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_bank <= '0;
      fetch_last <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_bank <= '0;
      arrive_last <= 1'b0;
    end else begin
      fetch_valid <= request_valid && !readout_abort;
      fetch_bank <= request_bank;
      fetch_last <= request_last;
      arrive_valid <= fetch_valid && !readout_abort;
      arrive_bank <= fetch_bank;
      arrive_last <= fetch_last;
    end
  end

  assign arrive_data = read_data[32*arrive_bank +: 32];

  // Output buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        buffer_data[i] <= '0;
        buffer_last[i] <= 1'b0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else if (readout_abort) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (arrive_valid) begin
        buffer_data[write_pointer] <= arrive_data;
        buffer_last[write_pointer] <= arrive_last;
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 3'(arrive_valid) - 3'(pop);
    end
  end

  assign hist_valid = buffer_count != 3'd0;
  assign hist_data = buffer_data[read_pointer];
  assign hist_last = buffer_last[read_pointer];

  // Zero every word of the four banks, or each word behind its read with clear-on-read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_count <= '0;
      zero_enable <= '0;
      zero_address <= '0;
    end else begin
      if (clear_start && !busy) begin
        clearing <= 1'b1;
        clear_count <= '0;
      end else if (clearing) begin
        clear_count <= clear_count + 10'd1;
        if (clear_count == 10'h3FF) begin
          clearing <= 1'b0;
        end
      end
      if (clearing) begin
        zero_enable <= 4'hF;
        zero_address <= clear_count;
      end else if (clear_after_read) begin
        zero_enable <= read_enable;
        zero_address <= read_address;
      end else begin
        zero_enable <= 4'h0;
      end
    end
  end

  assign busy = reading || clearing || zero_enable != 4'h0;

  // Check the buffer never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arrive_valid && buffer_count == 3'(DEPTH) && !pop));
    end
  end

endmodule
