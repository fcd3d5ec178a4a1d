// Intensity bus of two designs side by side

module intensity_miter (
  input logic         clk_fmt,
  input logic         rst_fmt_n,
  input logic         scan_mode,
  input logic [143:0] intensity_in
);

  logic [143:0] original_out;
  logic [143:0] mutant_out;

  original u_original (
    .clk_fmt       (clk_fmt),
    .rst_fmt_n     (rst_fmt_n),
    .scan_mode     (scan_mode),
    .intensity_in  (intensity_in),
    .intensity_out (original_out)
  );

  mutant u_mutant (
    .clk_fmt       (clk_fmt),
    .rst_fmt_n     (rst_fmt_n),
    .scan_mode     (scan_mode),
    .intensity_in  (intensity_in),
    .intensity_out (mutant_out)
  );

  // Start in the formatter reset, in functional use
  initial assume (!rst_fmt_n);

  always @* begin
    assume (!scan_mode);
    assert (original_out == mutant_out);
  end

endmodule
