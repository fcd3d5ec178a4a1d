// Pixel to converter edge switch

module tdca_edge_switch (
  input  logic [63:0]     pixel_edge,
  input  logic [16*6-1:0] select,
  input  logic [15:0]     line_open,
  input  logic [15:0]     enable,
  output logic [15:0]     tdc_edge
);

  // Each converter's tree is three levels of kit mux4 cells and a gate cell,
  // instantiated by hand so that every pixel passes the same four cells.
  for (genvar c = 0; c < 16; c++) begin : g_converter
    logic [5:0]  pixel;
    logic [15:0] level1;
    logic [3:0]  level2;
    logic        steered;

    assign pixel = select[6*c +: 6];

    // select within groups of four
    for (genvar g = 0; g < 16; g++) begin : g_level1
      tdca_mux4 u_mux (
        .data   (pixel_edge[4*g +: 4]),
        .select (pixel[1:0]),
        .result (level1[g])
      );
    end

    // select among groups of sixteen
    for (genvar g = 0; g < 4; g++) begin : g_level2
      tdca_mux4 u_mux (
        .data   (level1[4*g +: 4]),
        .select (pixel[3:2]),
        .result (level2[g])
      );
    end

    // select the quarter
    tdca_mux4 u_level3 (
      .data   (level2),
      .select (pixel[5:4]),
      .result (steered)
    );

    // gate toward the converter
    tdca_edge_gate u_gate (
      .line      (steered),
      .line_open (line_open[c]),
      .enable    (enable[c]),
      .edge_out  (tdc_edge[c])
    );
  end

endmodule
