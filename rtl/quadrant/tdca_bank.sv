// Histogram bank read-modify-write

module tdca_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hit_valid,
  input  logic [9:0]  hit_address,
  input  logic        hit_half,
  output logic        pending,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  input  logic        zero_enable,
  input  logic [9:0]  zero_address,

  input  logic        bist_a_enable,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [9:0]  bist_a_address,
  input  logic [31:0] bist_a_data,
  output logic [31:0] a_dout,

  input  logic        bist_b_enable,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [9:0]  bist_b_address,
  input  logic [31:0] bist_b_data,
  output logic [31:0] b_dout
);

  logic        hit_read;
  logic        port_a_enable;
  logic        bist_a_select;
  logic        bist_b_select;
  logic [9:0]  port_a_address;
  logic        port_b_enable;
  logic [9:0]  port_b_address;
  logic [31:0] port_b_data;

  logic        fetch_valid;
  logic [9:0]  fetch_address;
  logic        fetch_half;

  logic        take_recent;
  logic        take_older;

  logic        update_valid;
  logic [9:0]  update_address;
  logic        update_half;
  logic [31:0] update_base;
  logic [15:0] update_count;
  logic [15:0] update_next;
  logic [31:0] update_word;

  logic        recent_valid;
  logic [9:0]  recent_address;
  logic [31:0] recent_word;
  logic [31:0] older_word;

  // Keep the array still during scan shift, when the flops feeding it hold shift data
  assign bist_a_select = bist_a_men && !scan_en;
  assign bist_b_select = bist_b_men && !scan_en;

  // Skip the read of a word that port B writes at the same edge. The macro
  // does not order such a pair, and the hit takes the forwarded word anyway.
  assign hit_read = hit_valid && !(update_valid && update_address == hit_address);

  // Port A: hit reads, readout reads
  assign port_a_enable = (hit_read || read_enable) && !scan_en;
  assign port_a_address = hit_valid ? hit_address : read_address;

  // Port B: count updates, zero writes
  assign port_b_enable = (update_valid || zero_enable) && !scan_en;
  assign port_b_address = update_valid ? update_address : zero_address;
  assign port_b_data = update_valid ? update_word : 32'd0;

  tdca_sram_1024x32 u_sram (
    .clk            (clk),
    .read_enable    (port_a_enable),
    .read_address   (port_a_address),
    .read_data      (a_dout),
    .write_enable   (port_b_enable),
    .write_address  (port_b_address),
    .write_data     (port_b_data),
    .b_read_data    (b_dout),
    .bist_a_enable  (bist_a_enable),
    .bist_a_men     (bist_a_select),
    .bist_a_wen     (bist_a_wen),
    .bist_a_ren     (bist_a_ren),
    .bist_a_address (bist_a_address),
    .bist_a_data    (bist_a_data),
    .bist_b_enable  (bist_b_enable),
    .bist_b_men     (bist_b_select),
    .bist_b_wen     (bist_b_wen),
    .bist_b_ren     (bist_b_ren),
    .bist_b_address (bist_b_address),
    .bist_b_data    (bist_b_data)
  );

  // Capture A_DOUT with nothing in front of the flop. Clock to A_DOUT takes
  // about 7.5 ns of the period at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= a_dout;
    end
  end

  // Track the hit through the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_address <= '0;
      fetch_half <= 1'b0;
      update_valid <= 1'b0;
      update_address <= '0;
      update_half <= 1'b0;
    end else begin
      fetch_valid <= hit_valid;
      fetch_address <= hit_address;
      fetch_half <= hit_half;
      update_valid <= fetch_valid;
      update_address <= fetch_address;
      update_half <= fetch_half;
    end
  end

  // Forward the two latest writes. A hit read one or two cycles after an
  // earlier hit's read was sampled before that write reached the array (two
  // cycles is the same edge, which the macro does not order). Compare a cycle
  // ahead, against the writes that become the latest two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_recent <= 1'b0;
      take_older <= 1'b0;
    end else begin
      take_recent <= update_valid && update_address == fetch_address;
      take_older <= recent_valid && recent_address == fetch_address;
    end
  end

  always_comb begin
    if (take_recent) begin
      update_base = recent_word;
    end else if (take_older) begin
      update_base = older_word;
    end else begin
      update_base = read_data;
    end
  end

  // Add one to the selected half, saturating
  assign update_count = update_half ? update_base[31:16] : update_base[15:0];
  assign update_next = (update_count == 16'hFFFF) ? update_count : update_count + 16'd1;
  assign update_word = update_half ? {update_next, update_base[15:0]} : {update_base[31:16], update_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      recent_address <= '0;
      recent_word <= '0;
      older_word <= '0;
    end else begin
      recent_valid <= update_valid;
      recent_address <= update_address;
      recent_word <= update_word;
      older_word <= recent_word;
    end
  end

  assign pending = fetch_valid || update_valid;

  // Check the port sharing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(hit_valid && read_enable));
      assert (!(update_valid && zero_enable));
      assert (!(bist_a_enable && port_a_enable));
      assert (!(bist_b_enable && port_b_enable));
    end
  end

endmodule
