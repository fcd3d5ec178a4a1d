// Two-grant rotating arbiter

module tdca_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] request,
  input  logic        take_first,
  input  logic        take_second,
  output logic        grant_any,
  output logic        grant_two,
  output logic [5:0]  grant_first,
  output logic [5:0]  grant_second
);

  // The pointer is kept as the mask of pixels after the last one armed, so
  // the search starts straight from flops and the mask is decoded from the
  // grant beside the armed bits. Pixels in the mask come first, then the rest
  // from pixel 0.
  logic [63:0]  above;
  logic [63:0]  above_first;
  logic [63:0]  above_second;
  logic [63:0]  upper;
  logic [63:0]  lower;
  logic         upper_any;
  logic         upper_two;
  logic [5:0]   upper_first;
  logic [5:0]   upper_second;
  logic         lower_any;
  logic         lower_two;
  logic [5:0]   lower_first;
  logic [5:0]   lower_second;

  // split requests at the pointer
  assign upper = request & above;
  assign lower = request & ~above;

  // search both halves
  tdca_first_two #(.COUNT(64)) u_upper (
    .request (upper),
    .any     (upper_any),
    .two     (upper_two),
    .first   (upper_first),
    .second  (upper_second)
  );

  tdca_first_two #(.COUNT(64)) u_lower (
    .request (lower),
    .any     (lower_any),
    .two     (lower_two),
    .first   (lower_first),
    .second  (lower_second)
  );

  // join halves, upper first
  assign grant_any    = upper_any | lower_any;
  assign grant_two    = upper_two | lower_two | (upper_any & lower_any);
  assign grant_first  = upper_any ? upper_first : lower_first;
  assign grant_second = upper_two ? upper_second
                      : upper_any ? lower_first
                      : lower_second;

  // move pointer past the last pixel armed
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      above_first[p]  = 6'(p) > grant_first;
      above_second[p] = 6'(p) > grant_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= '0;
    end else if (take_second) begin
      above <= above_second;
    end else if (take_first) begin
      above <= above_first;
    end
  end

endmodule
