// Quadrant partition

module tdca_quadrant #(
  parameter int HIT_LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [1:0]   quadrant_id,
  input  logic [63:0]  pixel_edge,
  output logic [15:0]  tdc_edge,
  input  logic [15:0]  tdc_valid,
  input  logic [223:0] tdc_code,
  input  logic         cfg_valid,
  input  logic         cfg_all,
  input  logic [1:0]   cfg_quadrant,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         ctl_acquire,
  input  logic         ctl_clear,
  input  logic         ctl_readout,
  input  logic         ctl_abort,
  output logic         ctl_drained,
  output logic         ctl_busy,
  output logic         ctl_rejected,
  output logic [15:0]  ctl_dropped,
  output logic         hist_valid,
  input  logic         hist_ready,
  output logic [31:0]  hist_data,
  output logic         hist_last,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic rst_n;

  logic [63:0]  enable;
  logic [9:0]   arm_timeout;
  logic [3:0]   guard;
  logic [7:0]   dead_time;
  logic [13:0]  window_start;
  logic [2:0]   bin_shift;
  logic         clear_on_read;
  logic [767:0] offset;

  logic [63:0] request;
  logic        allow;
  logic        grant_any;
  logic        grant_two;
  logic [5:0]  grant_first;
  logic [5:0]  grant_second;
  logic        free_any;
  logic        free_two;
  logic [15:0] first_mask;
  logic [15:0] second_mask;
  logic        arm_first;
  logic        arm_second;

  logic [15:0]     free;
  logic [15:0]     arm;
  logic [16*6-1:0] arm_pixel;
  logic [15:0]     gate_enable;
  logic [15:0]     line_open;
  logic [16*6-1:0] select;
  logic [15:0]     head_valid;
  logic [16*6-1:0] head_pixel;
  logic [16*14-1:0] head_code;
  logic [15:0]     pop;
  logic [15:0]     release_valid;
  logic [15:0]     dropped;
  logic [15:0]     active;

  logic [HIT_LANES-1:0]    take;
  logic [6*HIT_LANES-1:0]  take_pixel;
  logic [HIT_LANES-1:0]    hit_valid;
  logic [6*HIT_LANES-1:0]  hit_pixel;
  logic [14*HIT_LANES-1:0] hit_code;

  logic        hits_pending;
  logic        op_busy;
  logic        start_request;
  logic [15:0] dropped_last;
  logic [4:0]  dropped_sum;
  logic [16:0] dropped_total;

  // Scan mode holds the asynchronous reset inactive.
  assign rst_n    = rst_core_n | scan_mode;
  assign scan_out = '0;

  tdca_config u_config (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .quadrant_id   (quadrant_id),
    .cfg_valid     (cfg_valid),
    .cfg_all       (cfg_all),
    .cfg_quadrant  (cfg_quadrant),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .enable        (enable),
    .arm_timeout   (arm_timeout),
    .guard         (guard),
    .dead_time     (dead_time),
    .window_start  (window_start),
    .bin_shift     (bin_shift),
    .clear_on_read (clear_on_read),
    .offset        (offset)
  );

  tdca_pixel_state #(.HIT_LANES(HIT_LANES)) u_pixel_state (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .enable           (enable),
    .dead_time        (dead_time),
    .arm_first        (arm_first),
    .arm_first_pixel  (grant_first),
    .arm_second       (arm_second),
    .arm_second_pixel (grant_second),
    .hit              (take),
    .hit_pixel        (take_pixel),
    .release_valid    (release_valid),
    .release_pixel    (select),
    .request          (request)
  );

  // search requests and free converters
  tdca_arbiter u_arbiter (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .request      (request),
    .take_first   (arm_first),
    .take_second  (arm_second),
    .grant_any    (grant_any),
    .grant_two    (grant_two),
    .grant_first  (grant_first),
    .grant_second (grant_second)
  );

  tdca_free_pick u_free_pick (
    .free        (free),
    .free_any    (free_any),
    .free_two    (free_two),
    .first_mask  (first_mask),
    .second_mask (second_mask)
  );

  // pair grants with free converters
  assign allow      = ctl_acquire & ~op_busy;
  assign arm_first  = allow & grant_any & free_any;
  assign arm_second = allow & grant_two & free_two;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      arm[c]              = (arm_first & first_mask[c]) | (arm_second & second_mask[c]);
      arm_pixel[6*c +: 6] = first_mask[c] ? grant_first : grant_second;
    end
  end

  // build the converters
  for (genvar c = 0; c < 16; c++) begin : g_converter
    tdca_converter u_converter (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .arm_timeout   (arm_timeout),
      .guard         (guard),
      .arm           (arm[c]),
      .arm_pixel     (arm_pixel[6*c +: 6]),
      .tdc_valid     (tdc_valid[c]),
      .tdc_code      (tdc_code[14*c +: 14]),
      .pop           (pop[c]),
      .free          (free[c]),
      .gate_enable   (gate_enable[c]),
      .line_open     (line_open[c]),
      .select        (select[6*c +: 6]),
      .head_valid    (head_valid[c]),
      .head_pixel    (head_pixel[6*c +: 6]),
      .head_code     (head_code[14*c +: 14]),
      .release_valid (release_valid[c]),
      .dropped       (dropped[c]),
      .active        (active[c])
    );
  end

  tdca_edge_switch u_edge_switch (
    .pixel_edge (pixel_edge),
    .select     (select),
    .line_open  (line_open),
    .enable     (gate_enable),
    .tdc_edge   (tdc_edge)
  );

  tdca_collector #(.HIT_LANES(HIT_LANES)) u_collector (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head_pixel (head_pixel),
    .head_code  (head_code),
    .pop        (pop),
    .take       (take),
    .take_pixel (take_pixel),
    .hit_valid  (hit_valid),
    .hit_pixel  (hit_pixel),
    .hit_code   (hit_code)
  );

  // gate operation starts
  assign ctl_busy      = op_busy;
  assign ctl_drained   = ~ctl_acquire & ~(|active) & ~(|hit_valid) & ~hits_pending & ~op_busy;
  assign start_request = ctl_clear | ctl_readout | bist_start;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ctl_rejected <= 1'b0;
    end else begin
      ctl_rejected <= start_request & ~ctl_drained;
    end
  end

  tdca_hist_path #(.HIT_LANES(HIT_LANES)) u_hist_path (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hit_valid     (hit_valid),
    .hit_pixel     (hit_pixel),
    .hit_code      (hit_code),
    .offset        (offset),
    .window_start  (window_start),
    .bin_shift     (bin_shift),
    .clear_on_read (clear_on_read),
    .clear_start   (ctl_clear & ctl_drained),
    .readout_start (ctl_readout & ctl_drained),
    .readout_abort (ctl_abort),
    .bist_start    (bist_start & ctl_drained),
    .hits_pending  (hits_pending),
    .op_busy       (op_busy),
    .hist_valid    (hist_valid),
    .hist_ready    (hist_ready),
    .hist_data     (hist_data),
    .hist_last     (hist_last),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // count dropped codes
  always_comb begin
    dropped_sum = '0;
    for (int c = 0; c < 16; c++) begin
      dropped_sum = dropped_sum + 5'(dropped_last[c]);
    end
  end

  assign dropped_total = 17'(ctl_dropped) + 17'(dropped_sum);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dropped_last <= '0;
      ctl_dropped  <= '0;
    end else begin
      dropped_last <= dropped;
      ctl_dropped  <= dropped_total[16] ? 16'hffff : dropped_total[15:0];
    end
  end

endmodule
