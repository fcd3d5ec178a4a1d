// Quadrant configuration registers

module tdca_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        quadrant_id,
  input  logic              cfg_valid,
  input  logic              cfg_all,
  input  logic [1:0]        cfg_quadrant,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_data,
  output logic [63:0]       enable,
  output logic [9:0]        arm_timeout,
  output logic [3:0]        guard,
  output logic [7:0]        dead_time,
  output logic [13:0]       window_start,
  output logic [2:0]        bin_shift,
  output logic              clear_on_read,
  output logic [64*12-1:0]  offset
);

  localparam logic [7:0] ADDRESS_ENABLE_LO    = 8'h40;
  localparam logic [7:0] ADDRESS_ENABLE_HI    = 8'h41;
  localparam logic [7:0] ADDRESS_ARM_TIMEOUT  = 8'h42;
  localparam logic [7:0] ADDRESS_GUARD        = 8'h43;
  localparam logic [7:0] ADDRESS_DEAD_TIME    = 8'h44;
  localparam logic [7:0] ADDRESS_WINDOW_START = 8'h45;
  localparam logic [7:0] ADDRESS_BIN_SHIFT    = 8'h46;
  localparam logic [7:0] ADDRESS_CONTROL      = 8'h47;

  localparam logic [9:0] ARM_TIMEOUT_RESET = 10'd64;
  localparam logic [3:0] GUARD_RESET       = 4'd5;
  localparam logic [7:0] DEAD_TIME_RESET   = 8'd4;

  logic        write;
  logic [3:0]  group_write;
  logic [3:0]  group_clk;
  logic [9:0]  arm_timeout_clamped;
  logic [3:0]  guard_clamped;
  logic [9:0]  arm_timeout_stored;
  logic [3:0]  guard_stored;
  logic [7:0]  dead_time_stored;

  // Decode the write
  assign write = cfg_valid && (cfg_all || cfg_quadrant == quadrant_id);

  // Offsets, in four clock-gated groups of 16 pixels
  for (genvar g = 0; g < 4; g++) begin : g_offset_group
    assign group_write[g] = write && cfg_addr[7:6] == 2'd0 && cfg_addr[5:4] == 2'(g);

    tdca_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (group_write[g]),
      .test_enable (scan_en),
      .clk_gated   (group_clk[g])
    );

    for (genvar p = 0; p < 16; p++) begin : g_pixel
      logic [11:0] value;

      // Load the addressed pixel; the group clock only runs on a write to the group
      always_ff @(posedge group_clk[g] or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (cfg_addr[3:0] == 4'(p)) begin
          value <= cfg_data[11:0];
        end
      end

      assign offset[12*(16*g+p) +: 12] = value;
    end
  end

  // Clamp on write, so the outputs are the effective values
  assign arm_timeout_clamped = (cfg_data[9:0] == 10'd0) ? 10'd1 : cfg_data[9:0];
  assign guard_clamped = (cfg_data[3:0] < 4'd5) ? 4'd5 : cfg_data[3:0];

  // Registers with a nonzero reset value are stored as their difference from
  // it, so that every flop resets to zero and no set flop is needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
      arm_timeout_stored <= '0;
      guard_stored <= '0;
      dead_time_stored <= '0;
      window_start <= '0;
      bin_shift <= '0;
      clear_on_read <= 1'b0;
    end else if (write) begin
      case (cfg_addr)
        ADDRESS_ENABLE_LO:    enable[31:0] <= cfg_data;
        ADDRESS_ENABLE_HI:    enable[63:32] <= cfg_data;
        ADDRESS_ARM_TIMEOUT:  arm_timeout_stored <= arm_timeout_clamped ^ ARM_TIMEOUT_RESET;
        ADDRESS_GUARD:        guard_stored <= guard_clamped ^ GUARD_RESET;
        ADDRESS_DEAD_TIME:    dead_time_stored <= cfg_data[7:0] ^ DEAD_TIME_RESET;
        ADDRESS_WINDOW_START: window_start <= cfg_data[13:0];
        ADDRESS_BIN_SHIFT:    bin_shift <= cfg_data[2:0];
        ADDRESS_CONTROL:      clear_on_read <= cfg_data[0];
        default:              ;
      endcase
    end
  end

  assign arm_timeout = arm_timeout_stored ^ ARM_TIMEOUT_RESET;
  assign guard = guard_stored ^ GUARD_RESET;
  assign dead_time = dead_time_stored ^ DEAD_TIME_RESET;

endmodule
