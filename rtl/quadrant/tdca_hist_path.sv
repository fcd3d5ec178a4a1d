// Histogram path: hit lanes, banks, readout, clear and BIST

module tdca_hist_path #(
  parameter int HIT_LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [HIT_LANES-1:0]    hit_valid,
  input  logic [6*HIT_LANES-1:0]  hit_pixel,
  input  logic [14*HIT_LANES-1:0] hit_code,
  input  logic [64*12-1:0]        offset,
  input  logic [13:0]             window_start,
  input  logic [2:0]              bin_shift,
  input  logic                    clear_on_read,
  input  logic                    clear_start,
  input  logic                    readout_start,
  input  logic                    readout_abort,
  input  logic                    bist_start,
  output logic                    hits_pending,
  output logic                    op_busy,
  output logic                    hist_valid,
  input  logic                    hist_ready,
  output logic [31:0]             hist_data,
  output logic                    hist_last,
  output logic                    bist_done,
  output logic [3:0]              bist_fail
);

  typedef enum logic [1:0] {
    BIST_IDLE   = 2'd0,
    BIST_PORT_A = 2'd1,
    BIST_PORT_B = 2'd2
  } bist_phase_t;

  logic [HIT_LANES-1:0]   lane_pending;
  logic [HIT_LANES-1:0]   lane_valid;
  logic [1:0]             lane_bank [HIT_LANES];
  logic [9:0]             lane_address [HIT_LANES];
  logic [HIT_LANES-1:0]   lane_half;

  logic [3:0]             bank_hit_valid;
  logic [9:0]             bank_hit_address [4];
  logic [3:0]             bank_hit_half;
  logic [3:0]             bank_pending;
  logic [127:0]           bank_read_data;
  logic [127:0]           bank_a_dout;
  logic [127:0]           bank_b_dout;

  logic                   sequencer_busy;
  logic [3:0]             read_enable;
  logic [9:0]             read_address;
  logic [3:0]             zero_enable;
  logic [9:0]             zero_address;

  bist_phase_t            bist_phase;
  logic                   bist_start_b;
  logic                   bist_a_busy;
  logic                   bist_a_done;
  logic [3:0]             bist_a_fail;
  logic                   bist_a_enable;
  logic                   bist_a_men;
  logic                   bist_a_wen;
  logic                   bist_a_ren;
  logic [9:0]             bist_a_address;
  logic [31:0]            bist_a_data;
  logic                   bist_b_busy;
  logic                   bist_b_done;
  logic [3:0]             bist_b_fail;
  logic                   bist_b_enable;
  logic                   bist_b_men;
  logic                   bist_b_wen;
  logic                   bist_b_ren;
  logic [9:0]             bist_b_address;
  logic [31:0]            bist_b_data;

  // Hit lanes
  for (genvar i = 0; i < HIT_LANES; i++) begin : g_lane
    tdca_hit_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .hit_valid    (hit_valid[i]),
      .hit_pixel    (hit_pixel[6*i +: 6]),
      .hit_code     (hit_code[14*i +: 14]),
      .offset       (offset),
      .window_start (window_start),
      .bin_shift    (bin_shift),
      .pending      (lane_pending[i]),
      .bin_valid    (lane_valid[i]),
      .bin_bank     (lane_bank[i]),
      .bin_address  (lane_address[i]),
      .bin_half     (lane_half[i])
    );
  end

  // Route each lane to its bank; the collector gives a bank at most one hit a cycle
  always_comb begin
    bank_hit_valid = '0;
    bank_hit_half = '0;
    for (int b = 0; b < 4; b++) begin
      bank_hit_address[b] = '0;
      for (int i = 0; i < HIT_LANES; i++) begin
        if (lane_valid[i] && lane_bank[i] == 2'(b)) begin
          bank_hit_valid[b] = 1'b1;
          bank_hit_address[b] = bank_hit_address[b] | lane_address[i];
          bank_hit_half[b] = bank_hit_half[b] | lane_half[i];
        end
      end
    end
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    tdca_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .hit_valid      (bank_hit_valid[b]),
      .hit_address    (bank_hit_address[b]),
      .hit_half       (bank_hit_half[b]),
      .pending        (bank_pending[b]),
      .read_enable    (read_enable[b]),
      .read_address   (read_address),
      .read_data      (bank_read_data[32*b +: 32]),
      .zero_enable    (zero_enable[b]),
      .zero_address   (zero_address),
      .bist_a_enable  (bist_a_enable),
      .bist_a_men     (bist_a_men),
      .bist_a_wen     (bist_a_wen),
      .bist_a_ren     (bist_a_ren),
      .bist_a_address (bist_a_address),
      .bist_a_data    (bist_a_data),
      .a_dout         (bank_a_dout[32*b +: 32]),
      .bist_b_enable  (bist_b_enable),
      .bist_b_men     (bist_b_men),
      .bist_b_wen     (bist_b_wen),
      .bist_b_ren     (bist_b_ren),
      .bist_b_address (bist_b_address),
      .bist_b_data    (bist_b_data),
      .b_dout         (bank_b_dout[32*b +: 32])
    );
  end

  assign hits_pending = |lane_pending || |bank_pending;

  // Readout and clear
  tdca_readout u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear_start   (clear_start && !op_busy),
    .readout_start (readout_start && !op_busy),
    .readout_abort (readout_abort),
    .clear_on_read (clear_on_read),
    .busy          (sequencer_busy),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (bank_read_data),
    .zero_enable   (zero_enable),
    .zero_address  (zero_address),
    .hist_valid    (hist_valid),
    .hist_ready    (hist_ready),
    .hist_data     (hist_data),
    .hist_last     (hist_last)
  );

  // BIST: port A of all four banks, then port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_phase <= BIST_IDLE;
      bist_done <= 1'b0;
    end else begin
      case (bist_phase)
        BIST_IDLE: begin
          if (bist_start && !op_busy) begin
            bist_phase <= BIST_PORT_A;
            bist_done <= 1'b0;
          end
        end
        BIST_PORT_A: begin
          if (bist_a_done) begin
            bist_phase <= BIST_PORT_B;
          end
        end
        BIST_PORT_B: begin
          if (bist_b_done) begin
            bist_phase <= BIST_IDLE;
            bist_done <= 1'b1;
          end
        end
        default: begin
          bist_phase <= BIST_IDLE;
        end
      endcase
    end
  end

  assign bist_start_b = bist_phase == BIST_PORT_A && bist_a_done;

  tdca_bist_march #(
    .ADDR_BITS (10),
    .MEMS      (4)
  ) u_bist_a (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (bist_start && bist_phase == BIST_IDLE && !op_busy),
    .busy     (bist_a_busy),
    .done     (bist_a_done),
    .fail     (bist_a_fail),
    .bist_en  (bist_a_enable),
    .mem_men  (bist_a_men),
    .mem_wen  (bist_a_wen),
    .mem_ren  (bist_a_ren),
    .mem_addr (bist_a_address),
    .mem_din  (bist_a_data),
    .mem_dout (bank_a_dout)
  );

  tdca_bist_march #(
    .ADDR_BITS (10),
    .MEMS      (4)
  ) u_bist_b (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (bist_start_b),
    .busy     (bist_b_busy),
    .done     (bist_b_done),
    .fail     (bist_b_fail),
    .bist_en  (bist_b_enable),
    .mem_men  (bist_b_men),
    .mem_wen  (bist_b_wen),
    .mem_ren  (bist_b_ren),
    .mem_addr (bist_b_address),
    .mem_din  (bist_b_data),
    .mem_dout (bank_b_dout)
  );

  assign bist_fail = bist_a_fail | bist_b_fail;

  assign op_busy = sequencer_busy || bist_phase != BIST_IDLE || bist_a_busy || bist_b_busy;

  // Check the collector and the start rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < HIT_LANES; i++) begin
        for (int j = i + 1; j < HIT_LANES; j++) begin
          assert (!(hit_valid[i] && hit_valid[j] && hit_pixel[6*i +: 2] == hit_pixel[6*j +: 2]));
        end
      end
      assert (!(|hit_valid && op_busy));
      assert (!(clear_start && readout_start));
      assert (!(bist_start && (clear_start || readout_start)));
    end
  end

endmodule
