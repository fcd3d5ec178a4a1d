// Free converter pick

module tdca_free_pick (
  input  logic [15:0] free,
  output logic        free_any,
  output logic        free_two,
  output logic [15:0] first_mask,
  output logic [15:0] second_mask
);

  logic [3:0] first;
  logic [3:0] second;

  tdca_first_two #(.COUNT(16)) u_tree (
    .request (free),
    .any     (free_any),
    .two     (free_two),
    .first   (first),
    .second  (second)
  );

  // decode to one-hot
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      first_mask[c]  = free_any & (first == 4'(c));
      second_mask[c] = free_two & (second == 4'(c));
    end
  end

endmodule
