// Histogram memory, 1024 x 32

module tdca_sram_1024x32 (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] b_read_data,

  input  logic        bist_a_enable,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [9:0]  bist_a_address,
  input  logic [31:0] bist_a_data,

  input  logic        bist_b_enable,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [9:0]  bist_b_address,
  input  logic [31:0] bist_b_data
);

  // Port A reads and port B writes in functional use. Each BIST clock pin
  // shares its port's clock, because the Liberty times DOUT from A_CLK and
  // B_CLK only.
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_a_enable),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_b_enable),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (bist_b_data),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
