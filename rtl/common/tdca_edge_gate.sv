// Edge gate cell

module tdca_edge_gate (
  input  logic line,
  input  logic enable,
  output logic edge_out
);

  // The latch of the clock-gate cell is transparent only while the line is
  // low, so the gate opens between pulses and never cuts a pulse short.
  sg13g2_lgcp_1 u_cell (
    .CLK  (line),
    .GATE (enable),
    .GCLK (edge_out)
  );

endmodule
