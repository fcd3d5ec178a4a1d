// Histogram hit lane

module tdca_hit_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hit_valid,
  input  logic [5:0]        hit_pixel,
  input  logic [13:0]       hit_code,
  input  logic [64*12-1:0]  offset,
  input  logic [13:0]       window_start,
  input  logic [2:0]        bin_shift,
  output logic              pending,
  output logic              bin_valid,
  output logic [1:0]        bin_bank,
  output logic [9:0]        bin_address,
  output logic              bin_half
);

  logic [11:0]        pixel_offset;
  logic [14:0]        code_from_window;
  logic               stage_valid;
  logic [5:0]         stage_pixel;
  logic [11:0]        stage_offset;
  logic [14:0]        stage_code_from_window;
  logic [15:0]        relative;
  logic [14:0]        bin;
  logic               in_window;

  // Stage 1: select the pixel offset, and subtract the window start beside it.
  // The order of the two subtractions does not change the result. Differences
  // are two's complement, with the sign in the top bit.
  assign pixel_offset = offset[12*hit_pixel +: 12];
  assign code_from_window = {1'b0, hit_code} - {1'b0, window_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_pixel <= '0;
      stage_offset <= '0;
      stage_code_from_window <= '0;
    end else begin
      stage_valid <= hit_valid;
      stage_pixel <= hit_pixel;
      stage_offset <= pixel_offset;
      stage_code_from_window <= code_from_window;
    end
  end

  // Stage 2: subtract the offset, shift to the bin, drop outside bins 0 to 127
  assign relative = {stage_code_from_window[14], stage_code_from_window} - {4'b0000, stage_offset};
  assign bin = relative[14:0] >> bin_shift;
  assign in_window = !relative[15] && bin[14:7] == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_bank <= '0;
      bin_address <= '0;
      bin_half <= 1'b0;
    end else begin
      bin_valid <= stage_valid && in_window;
      bin_bank <= stage_pixel[1:0];
      bin_address <= {stage_pixel[5:2], bin[6:1]};
      bin_half <= bin[0];
    end
  end

  assign pending = stage_valid || bin_valid;

endmodule
