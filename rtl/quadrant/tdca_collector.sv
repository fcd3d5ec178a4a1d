// Code collector

module tdca_collector #(
  parameter int HIT_LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [15:0]             head_valid,
  input  logic [16*6-1:0]         head_pixel,
  input  logic [16*14-1:0]        head_code,
  output logic [15:0]             pop,
  output logic [HIT_LANES-1:0]    take,
  output logic [6*HIT_LANES-1:0]  take_pixel,
  output logic [HIT_LANES-1:0]    hit_valid,
  output logic [6*HIT_LANES-1:0]  hit_pixel,
  output logic [14*HIT_LANES-1:0] hit_code
);

  // Each lane after the first takes the first queue in rotating order whose
  // bank is none of those already taken. That entry always follows the
  // previous lane's, so a search per set of excluded banks is run in
  // parallel from the start and each lane only selects one of them.
  logic [15:0] above;
  logic [31:0] ordered;
  logic [1:0]  bank [16];

  logic        search_any   [16];
  logic [4:0]  search_first [16];

  logic [3:0]  lane_excluded  [HIT_LANES];
  logic [3:0]  lane_converter [HIT_LANES];

  // read the bank of each queue head
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      bank[c] = head_pixel[6*c +: 2];
    end
  end

  // order queues from the pointer
  assign ordered = {head_valid & ~above, head_valid & above};

  // search each set of excluded banks
  for (genvar mask = 0; mask < 16; mask++) begin : g_search
    localparam logic [3:0] EXCLUDED = 4'(mask);

    if ($countones(EXCLUDED) < HIT_LANES && $countones(EXCLUDED) < 4) begin : g_used
      logic [31:0] candidate;
      logic [4:0]  second_unused;
      logic        two_unused;

      always_comb begin
        for (int position = 0; position < 32; position++) begin
          candidate[position] = ordered[position] & ~EXCLUDED[bank[position % 16]];
        end
      end

      tdca_first_two #(.COUNT(32)) u_tree (
        .request (candidate),
        .any     (search_any[mask]),
        .two     (two_unused),
        .first   (search_first[mask]),
        .second  (second_unused)
      );
    end else begin : g_unused
      assign search_any[mask]   = 1'b0;
      assign search_first[mask] = '0;
    end
  end

  // select the search of each lane
  for (genvar lane = 0; lane < HIT_LANES; lane++) begin : g_lane
    if (lane == 0) begin : g_first
      assign lane_excluded[lane] = 4'd0;
      assign take[lane]          = search_any[0];
    end else begin : g_next
      assign lane_excluded[lane] = lane_excluded[lane-1] | (4'd1 << bank[lane_converter[lane-1]]);
      assign take[lane]          = take[lane-1] & search_any[lane_excluded[lane]];
    end

    assign lane_converter[lane]    = search_first[lane_excluded[lane]][3:0];
    assign take_pixel[6*lane +: 6] = head_pixel[6*lane_converter[lane] +: 6];
  end

  // pop taken queues
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      pop[c] = 1'b0;
      for (int lane = 0; lane < HIT_LANES; lane++) begin
        pop[c] = pop[c] | (take[lane] & (lane_converter[lane] == 4'(c)));
      end
    end
  end

  // move pointer past the last taken
  // The pointer is kept as the mask of queues after the last one taken, as
  // in the arbiter, so the search starts from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= '0;
    end else begin
      for (int lane = 0; lane < HIT_LANES; lane++) begin
        if (take[lane]) begin
          for (int c = 0; c < 16; c++) begin
            above[c] <= 4'(c) > lane_converter[lane];
          end
        end
      end
    end
  end

  // register the hits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= '0;
      hit_pixel <= '0;
      hit_code  <= '0;
    end else begin
      hit_valid <= take;
      for (int lane = 0; lane < HIT_LANES; lane++) begin
        if (take[lane]) begin
          hit_pixel[6*lane +: 6]   <= head_pixel[6*lane_converter[lane] +: 6];
          hit_code[14*lane +: 14]  <= head_code[14*lane_converter[lane] +: 14];
        end
      end
    end
  end

  // check that lanes never share a bank
  for (genvar a = 0; a < HIT_LANES; a++) begin : g_check
    for (genvar b = a + 1; b < HIT_LANES; b++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        take[a] & take[b] |-> take_pixel[6*a +: 2] != take_pixel[6*b +: 2]);
    end
  end

endmodule
