// Edge gate cell

module tdca_edge_gate (
  input  logic line,
  input  logic line_open,
  input  logic enable,
  output logic edge_out
);

  logic held_line;

  // Hold the line low for the cycle in which the enable falls, so the latch
  // takes the low enable even while the pixel line is still high. The select
  // can change only after that cycle, and a glitch from it then meets a
  // closed gate.
  sg13g2_and2_1 u_hold (
    .A (line),
    .B (line_open),
    .X (held_line)
  );

  // The latch of the clock-gate cell is transparent only while the line is
  // low, so the gate opens between pulses and never cuts a pulse short.
  sg13g2_lgcp_1 u_cell (
    .CLK  (held_line),
    .GATE (enable),
    .GCLK (edge_out)
  );

endmodule
