// Pixel arm and dead-time state

module tdca_pixel_state #(
  parameter int HIT_LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [63:0]            enable,
  input  logic [7:0]             dead_time,
  input  logic                   arm_first,
  input  logic [5:0]             arm_first_pixel,
  input  logic                   arm_second,
  input  logic [5:0]             arm_second_pixel,
  input  logic [HIT_LANES-1:0]   hit,
  input  logic [6*HIT_LANES-1:0] hit_pixel,
  input  logic [15:0]            release_valid,
  input  logic [16*6-1:0]        release_pixel,
  output logic [63:0]            request
);

  logic [63:0] armed;
  logic [7:0]  dead_count [64];
  logic [63:0] dead_zero;
  logic [63:0] arm_set;
  logic [63:0] hit_clear;
  logic [63:0] release_clear;

  // decode pixel numbers
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      arm_set[p] = (arm_first & (arm_first_pixel == 6'(p)))
                 | (arm_second & (arm_second_pixel == 6'(p)));

      hit_clear[p] = 1'b0;
      for (int lane = 0; lane < HIT_LANES; lane++) begin
        hit_clear[p] = hit_clear[p] | (hit[lane] & (hit_pixel[6*lane +: 6] == 6'(p)));
      end

      release_clear[p] = 1'b0;
      for (int c = 0; c < 16; c++) begin
        release_clear[p] = release_clear[p] | (release_valid[c] & (release_pixel[6*c +: 6] == 6'(p)));
      end
    end
  end

  // form requests
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      dead_zero[p] = dead_count[p] == 8'd0;
    end
  end

  assign request = enable & ~armed & dead_zero;

  // update armed bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= '0;
    end else begin
      armed <= (armed | arm_set) & ~(hit_clear | release_clear);
    end
  end

  // count dead time
  for (genvar p = 0; p < 64; p++) begin : g_dead
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dead_count[p] <= 8'd0;
      end else if (hit_clear[p]) begin
        dead_count[p] <= dead_time;
      end else if (!dead_zero[p]) begin
        dead_count[p] <= dead_count[p] - 8'd1;
      end
    end
  end

endmodule
