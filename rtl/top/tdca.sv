// Shared-TDC allocator and histogram engine

module tdca (
  input  logic         clk_core,
  input  logic         clk_fmt,
  input  logic         rst_core_n,
  input  logic         rst_fmt_n,
  input  logic [255:0] pixel_edge,
  output logic [63:0]  tdc_edge,
  input  logic [63:0]  tdc_valid,
  input  logic [895:0] tdc_code,
  input  logic         cmd_valid,
  input  logic [31:0]  cmd_data,
  output logic         cmd_ready,
  output logic         readout_valid,
  output logic [63:0]  readout_data,
  output logic         readout_first,
  input  logic         readout_ready,
  input  logic [143:0] intensity_in,
  output logic [143:0] intensity_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets

  logic core_rst_n;
  logic fmt_rst_n;

  tdca_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  tdca_reset_sync u_reset_fmt (
    .clk       (clk_fmt),
    .rst_in_n  (rst_fmt_n),
    .scan_mode (scan_mode),
    .rst_out_n (fmt_rst_n)
  );

  // Command decoder

  logic        cfg_valid;
  logic        cfg_all;
  logic [1:0]  cfg_quadrant;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic [3:0]  acquire;
  logic [3:0]  clear;
  logic        readout_request;
  logic [3:0]  readout_targets;
  logic        status_request;
  logic        bist_request;
  logic [3:0]  decoder_refused;
  logic        unknown_opcode;
  logic        readout_overlap;
  logic [3:0]  quadrant_free;
  logic [3:0]  quadrant_busy;
  logic        readout_running;

  tdca_cmd_decoder u_cmd_decoder (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .cfg_valid       (cfg_valid),
    .cfg_all         (cfg_all),
    .cfg_quadrant    (cfg_quadrant),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .quadrant_free   (quadrant_free),
    .quadrant_busy   (quadrant_busy),
    .readout_running (readout_running),
    .acquire         (acquire),
    .clear           (clear),
    .readout_request (readout_request),
    .readout_targets (readout_targets),
    .status_request  (status_request),
    .bist_request    (bist_request),
    .refused         (decoder_refused),
    .unknown_opcode  (unknown_opcode),
    .readout_overlap (readout_overlap)
  );

  // Quadrants, each behind its interface register stage

  logic [3:0]   ctl_readout;
  logic [3:0]   ctl_abort;
  logic         bist_start;
  logic [3:0]   drained;
  logic [3:0]   busy;
  logic [3:0]   rejected;
  logic [63:0]  dropped;
  logic [3:0]   bist_done;
  logic [15:0]  bist_fail;
  logic [3:0]   hist_valid;
  logic [3:0]   hist_ready;
  logic [127:0] hist_data;
  logic [3:0]   hist_last;
  logic [39:0]  scan_chain;

  assign scan_chain[7:0] = scan_in;
  assign scan_out = scan_chain[39:32];

  logic [3:0]   q_cfg_valid;
  logic [3:0]   q_cfg_all;
  logic [7:0]   q_cfg_quadrant;
  logic [31:0]  q_cfg_addr;
  logic [127:0] q_cfg_data;
  logic [3:0]   q_acquire;
  logic [3:0]   q_clear;
  logic [3:0]   q_readout;
  logic [3:0]   q_abort;
  logic [3:0]   q_bist_start;
  logic [3:0]   q_drained;
  logic [3:0]   q_busy;
  logic [3:0]   q_rejected;
  logic [63:0]  q_dropped;
  logic [3:0]   q_bist_done;
  logic [15:0]  q_bist_fail;
  logic [3:0]   q_hist_valid;
  logic [3:0]   q_hist_ready;
  logic [127:0] q_hist_data;
  logic [3:0]   q_hist_last;

  tdca_quadrant_port u_port0 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cfg_valid_in     (cfg_valid),
    .cfg_all_in       (cfg_all),
    .cfg_quadrant_in  (cfg_quadrant),
    .cfg_addr_in      (cfg_addr),
    .cfg_data_in      (cfg_data),
    .cfg_valid_out    (q_cfg_valid[0]),
    .cfg_all_out      (q_cfg_all[0]),
    .cfg_quadrant_out (q_cfg_quadrant[1:0]),
    .cfg_addr_out     (q_cfg_addr[7:0]),
    .cfg_data_out     (q_cfg_data[31:0]),
    .acquire_in       (acquire[0]),
    .clear_in         (clear[0]),
    .readout_in       (ctl_readout[0]),
    .abort_in         (ctl_abort[0]),
    .bist_start_in    (bist_start),
    .acquire_out      (q_acquire[0]),
    .clear_out        (q_clear[0]),
    .readout_out      (q_readout[0]),
    .abort_out        (q_abort[0]),
    .bist_start_out   (q_bist_start[0]),
    .drained_in       (q_drained[0]),
    .busy_in          (q_busy[0]),
    .rejected_in      (q_rejected[0]),
    .dropped_in       (q_dropped[15:0]),
    .bist_done_in     (q_bist_done[0]),
    .bist_fail_in     (q_bist_fail[3:0]),
    .drained_out      (drained[0]),
    .busy_out         (busy[0]),
    .rejected_out     (rejected[0]),
    .dropped_out      (dropped[15:0]),
    .bist_done_out    (bist_done[0]),
    .bist_fail_out    (bist_fail[3:0]),
    .hist_valid_in    (q_hist_valid[0]),
    .hist_ready_in    (q_hist_ready[0]),
    .hist_data_in     (q_hist_data[31:0]),
    .hist_last_in     (q_hist_last[0]),
    .hist_valid_out   (hist_valid[0]),
    .hist_ready_out   (hist_ready[0]),
    .hist_data_out    (hist_data[31:0]),
    .hist_last_out    (hist_last[0])
  );

  tdca_quadrant u_quadrant0 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .quadrant_id  (2'd0),
    .pixel_edge   (pixel_edge[63:0]),
    .tdc_edge     (tdc_edge[15:0]),
    .tdc_valid    (tdc_valid[15:0]),
    .tdc_code     (tdc_code[223:0]),
    .cfg_valid    (q_cfg_valid[0]),
    .cfg_all      (q_cfg_all[0]),
    .cfg_quadrant (q_cfg_quadrant[1:0]),
    .cfg_addr     (q_cfg_addr[7:0]),
    .cfg_data     (q_cfg_data[31:0]),
    .ctl_acquire  (q_acquire[0]),
    .ctl_clear    (q_clear[0]),
    .ctl_readout  (q_readout[0]),
    .ctl_abort    (q_abort[0]),
    .ctl_drained  (q_drained[0]),
    .ctl_busy     (q_busy[0]),
    .ctl_rejected (q_rejected[0]),
    .ctl_dropped  (q_dropped[15:0]),
    .hist_valid   (q_hist_valid[0]),
    .hist_ready   (q_hist_ready[0]),
    .hist_data    (q_hist_data[31:0]),
    .hist_last    (q_hist_last[0]),
    .bist_start   (q_bist_start[0]),
    .bist_done    (q_bist_done[0]),
    .bist_fail    (q_bist_fail[3:0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_chain[7:0]),
    .scan_out     (scan_chain[15:8])
  );

  tdca_quadrant_port u_port1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cfg_valid_in     (cfg_valid),
    .cfg_all_in       (cfg_all),
    .cfg_quadrant_in  (cfg_quadrant),
    .cfg_addr_in      (cfg_addr),
    .cfg_data_in      (cfg_data),
    .cfg_valid_out    (q_cfg_valid[1]),
    .cfg_all_out      (q_cfg_all[1]),
    .cfg_quadrant_out (q_cfg_quadrant[3:2]),
    .cfg_addr_out     (q_cfg_addr[15:8]),
    .cfg_data_out     (q_cfg_data[63:32]),
    .acquire_in       (acquire[1]),
    .clear_in         (clear[1]),
    .readout_in       (ctl_readout[1]),
    .abort_in         (ctl_abort[1]),
    .bist_start_in    (bist_start),
    .acquire_out      (q_acquire[1]),
    .clear_out        (q_clear[1]),
    .readout_out      (q_readout[1]),
    .abort_out        (q_abort[1]),
    .bist_start_out   (q_bist_start[1]),
    .drained_in       (q_drained[1]),
    .busy_in          (q_busy[1]),
    .rejected_in      (q_rejected[1]),
    .dropped_in       (q_dropped[31:16]),
    .bist_done_in     (q_bist_done[1]),
    .bist_fail_in     (q_bist_fail[7:4]),
    .drained_out      (drained[1]),
    .busy_out         (busy[1]),
    .rejected_out     (rejected[1]),
    .dropped_out      (dropped[31:16]),
    .bist_done_out    (bist_done[1]),
    .bist_fail_out    (bist_fail[7:4]),
    .hist_valid_in    (q_hist_valid[1]),
    .hist_ready_in    (q_hist_ready[1]),
    .hist_data_in     (q_hist_data[63:32]),
    .hist_last_in     (q_hist_last[1]),
    .hist_valid_out   (hist_valid[1]),
    .hist_ready_out   (hist_ready[1]),
    .hist_data_out    (hist_data[63:32]),
    .hist_last_out    (hist_last[1])
  );

  tdca_quadrant u_quadrant1 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .quadrant_id  (2'd1),
    .pixel_edge   (pixel_edge[127:64]),
    .tdc_edge     (tdc_edge[31:16]),
    .tdc_valid    (tdc_valid[31:16]),
    .tdc_code     (tdc_code[447:224]),
    .cfg_valid    (q_cfg_valid[1]),
    .cfg_all      (q_cfg_all[1]),
    .cfg_quadrant (q_cfg_quadrant[3:2]),
    .cfg_addr     (q_cfg_addr[15:8]),
    .cfg_data     (q_cfg_data[63:32]),
    .ctl_acquire  (q_acquire[1]),
    .ctl_clear    (q_clear[1]),
    .ctl_readout  (q_readout[1]),
    .ctl_abort    (q_abort[1]),
    .ctl_drained  (q_drained[1]),
    .ctl_busy     (q_busy[1]),
    .ctl_rejected (q_rejected[1]),
    .ctl_dropped  (q_dropped[31:16]),
    .hist_valid   (q_hist_valid[1]),
    .hist_ready   (q_hist_ready[1]),
    .hist_data    (q_hist_data[63:32]),
    .hist_last    (q_hist_last[1]),
    .bist_start   (q_bist_start[1]),
    .bist_done    (q_bist_done[1]),
    .bist_fail    (q_bist_fail[7:4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_chain[15:8]),
    .scan_out     (scan_chain[23:16])
  );

  tdca_quadrant_port u_port2 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cfg_valid_in     (cfg_valid),
    .cfg_all_in       (cfg_all),
    .cfg_quadrant_in  (cfg_quadrant),
    .cfg_addr_in      (cfg_addr),
    .cfg_data_in      (cfg_data),
    .cfg_valid_out    (q_cfg_valid[2]),
    .cfg_all_out      (q_cfg_all[2]),
    .cfg_quadrant_out (q_cfg_quadrant[5:4]),
    .cfg_addr_out     (q_cfg_addr[23:16]),
    .cfg_data_out     (q_cfg_data[95:64]),
    .acquire_in       (acquire[2]),
    .clear_in         (clear[2]),
    .readout_in       (ctl_readout[2]),
    .abort_in         (ctl_abort[2]),
    .bist_start_in    (bist_start),
    .acquire_out      (q_acquire[2]),
    .clear_out        (q_clear[2]),
    .readout_out      (q_readout[2]),
    .abort_out        (q_abort[2]),
    .bist_start_out   (q_bist_start[2]),
    .drained_in       (q_drained[2]),
    .busy_in          (q_busy[2]),
    .rejected_in      (q_rejected[2]),
    .dropped_in       (q_dropped[47:32]),
    .bist_done_in     (q_bist_done[2]),
    .bist_fail_in     (q_bist_fail[11:8]),
    .drained_out      (drained[2]),
    .busy_out         (busy[2]),
    .rejected_out     (rejected[2]),
    .dropped_out      (dropped[47:32]),
    .bist_done_out    (bist_done[2]),
    .bist_fail_out    (bist_fail[11:8]),
    .hist_valid_in    (q_hist_valid[2]),
    .hist_ready_in    (q_hist_ready[2]),
    .hist_data_in     (q_hist_data[95:64]),
    .hist_last_in     (q_hist_last[2]),
    .hist_valid_out   (hist_valid[2]),
    .hist_ready_out   (hist_ready[2]),
    .hist_data_out    (hist_data[95:64]),
    .hist_last_out    (hist_last[2])
  );

  tdca_quadrant u_quadrant2 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .quadrant_id  (2'd2),
    .pixel_edge   (pixel_edge[191:128]),
    .tdc_edge     (tdc_edge[47:32]),
    .tdc_valid    (tdc_valid[47:32]),
    .tdc_code     (tdc_code[671:448]),
    .cfg_valid    (q_cfg_valid[2]),
    .cfg_all      (q_cfg_all[2]),
    .cfg_quadrant (q_cfg_quadrant[5:4]),
    .cfg_addr     (q_cfg_addr[23:16]),
    .cfg_data     (q_cfg_data[95:64]),
    .ctl_acquire  (q_acquire[2]),
    .ctl_clear    (q_clear[2]),
    .ctl_readout  (q_readout[2]),
    .ctl_abort    (q_abort[2]),
    .ctl_drained  (q_drained[2]),
    .ctl_busy     (q_busy[2]),
    .ctl_rejected (q_rejected[2]),
    .ctl_dropped  (q_dropped[47:32]),
    .hist_valid   (q_hist_valid[2]),
    .hist_ready   (q_hist_ready[2]),
    .hist_data    (q_hist_data[95:64]),
    .hist_last    (q_hist_last[2]),
    .bist_start   (q_bist_start[2]),
    .bist_done    (q_bist_done[2]),
    .bist_fail    (q_bist_fail[11:8]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_chain[23:16]),
    .scan_out     (scan_chain[31:24])
  );

  tdca_quadrant_port u_port3 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cfg_valid_in     (cfg_valid),
    .cfg_all_in       (cfg_all),
    .cfg_quadrant_in  (cfg_quadrant),
    .cfg_addr_in      (cfg_addr),
    .cfg_data_in      (cfg_data),
    .cfg_valid_out    (q_cfg_valid[3]),
    .cfg_all_out      (q_cfg_all[3]),
    .cfg_quadrant_out (q_cfg_quadrant[7:6]),
    .cfg_addr_out     (q_cfg_addr[31:24]),
    .cfg_data_out     (q_cfg_data[127:96]),
    .acquire_in       (acquire[3]),
    .clear_in         (clear[3]),
    .readout_in       (ctl_readout[3]),
    .abort_in         (ctl_abort[3]),
    .bist_start_in    (bist_start),
    .acquire_out      (q_acquire[3]),
    .clear_out        (q_clear[3]),
    .readout_out      (q_readout[3]),
    .abort_out        (q_abort[3]),
    .bist_start_out   (q_bist_start[3]),
    .drained_in       (q_drained[3]),
    .busy_in          (q_busy[3]),
    .rejected_in      (q_rejected[3]),
    .dropped_in       (q_dropped[63:48]),
    .bist_done_in     (q_bist_done[3]),
    .bist_fail_in     (q_bist_fail[15:12]),
    .drained_out      (drained[3]),
    .busy_out         (busy[3]),
    .rejected_out     (rejected[3]),
    .dropped_out      (dropped[63:48]),
    .bist_done_out    (bist_done[3]),
    .bist_fail_out    (bist_fail[15:12]),
    .hist_valid_in    (q_hist_valid[3]),
    .hist_ready_in    (q_hist_ready[3]),
    .hist_data_in     (q_hist_data[127:96]),
    .hist_last_in     (q_hist_last[3]),
    .hist_valid_out   (hist_valid[3]),
    .hist_ready_out   (hist_ready[3]),
    .hist_data_out    (hist_data[127:96]),
    .hist_last_out    (hist_last[3])
  );

  tdca_quadrant u_quadrant3 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .quadrant_id  (2'd3),
    .pixel_edge   (pixel_edge[255:192]),
    .tdc_edge     (tdc_edge[63:48]),
    .tdc_valid    (tdc_valid[63:48]),
    .tdc_code     (tdc_code[895:672]),
    .cfg_valid    (q_cfg_valid[3]),
    .cfg_all      (q_cfg_all[3]),
    .cfg_quadrant (q_cfg_quadrant[7:6]),
    .cfg_addr     (q_cfg_addr[31:24]),
    .cfg_data     (q_cfg_data[127:96]),
    .ctl_acquire  (q_acquire[3]),
    .ctl_clear    (q_clear[3]),
    .ctl_readout  (q_readout[3]),
    .ctl_abort    (q_abort[3]),
    .ctl_drained  (q_drained[3]),
    .ctl_busy     (q_busy[3]),
    .ctl_rejected (q_rejected[3]),
    .ctl_dropped  (q_dropped[63:48]),
    .hist_valid   (q_hist_valid[3]),
    .hist_ready   (q_hist_ready[3]),
    .hist_data    (q_hist_data[127:96]),
    .hist_last    (q_hist_last[3]),
    .bist_start   (q_bist_start[3]),
    .bist_done    (q_bist_done[3]),
    .bist_fail    (q_bist_fail[15:12]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_chain[31:24]),
    .scan_out     (scan_chain[39:32])
  );

  // Quadrant state and status words

  logic [3:0]  merge_refused;
  logic [3:0]  bist_refused_quadrant;
  logic        readout_cut;
  logic        bist_refused;
  logic        bist_running;
  logic        bist_finished;
  logic [17:0] bist_result;
  logic        status_written;
  logic [63:0] status_word0;
  logic [63:0] status_word1;
  logic [63:0] status_word2;

  tdca_status u_status (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .acquire            (acquire),
    .drained            (drained),
    .busy               (busy),
    .rejected           (rejected),
    .dropped            (dropped),
    .clear_sent         (clear),
    .readout_sent       (ctl_readout),
    .bist_sent          (bist_start),
    .quadrant_free      (quadrant_free),
    .quadrant_busy      (quadrant_busy),
    .refused_by_decoder (decoder_refused),
    .refused_by_merge   (merge_refused),
    .refused_by_bist    (bist_refused_quadrant),
    .unknown_opcode     (unknown_opcode),
    .readout_overlap    (readout_overlap),
    .readout_cut        (readout_cut),
    .bist_refused       (bist_refused),
    .bist_running       (bist_running),
    .bist_finished      (bist_finished),
    .bist_result        (bist_result),
    .status_written     (status_written),
    .status_word0       (status_word0),
    .status_word1       (status_word1),
    .status_word2       (status_word2)
  );

  // Readout merge

  logic        merge_idle;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_ready;
  logic        fifo_open;

  tdca_readout_merge u_readout_merge (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .readout_request (readout_request),
    .readout_targets (readout_targets),
    .status_request  (status_request),
    .readout_running (readout_running),
    .idle            (merge_idle),
    .quadrant_free   (quadrant_free),
    .rejected        (rejected),
    .ctl_readout     (ctl_readout),
    .ctl_abort       (ctl_abort),
    .refused         (merge_refused),
    .cut_short       (readout_cut),
    .hist_valid      (hist_valid),
    .hist_ready      (hist_ready),
    .hist_data       (hist_data),
    .hist_last       (hist_last),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_ready      (fifo_ready),
    .fifo_open       (fifo_open),
    .status_word0    (status_word0),
    .status_word1    (status_word1),
    .status_word2    (status_word2),
    .status_written  (status_written)
  );

  // Readout FIFO and BIST

  logic        fifo_holding;
  logic        write_hold;
  logic        read_hold;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [7:0]  a_bist_addr;
  logic [31:0] a_bist_din;
  logic [63:0] a_dout;
  logic        b_bist_en;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [7:0]  b_bist_addr;
  logic [31:0] b_bist_din;
  logic [63:0] b_dout;

  tdca_readout_fifo u_readout_fifo (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_fmt       (clk_fmt),
    .fmt_rst_n     (fmt_rst_n),
    .write_valid   (fifo_valid),
    .write_data    (fifo_data),
    .write_ready   (fifo_ready),
    .write_hold    (write_hold),
    .write_open    (fifo_open),
    .holding       (fifo_holding),
    .readout_valid (readout_valid),
    .readout_data  (readout_data),
    .readout_first (readout_first),
    .readout_ready (readout_ready),
    .read_hold     (read_hold),
    .a_bist_en     (a_bist_en),
    .a_bist_men    (a_bist_men),
    .a_bist_wen    (a_bist_wen),
    .a_bist_ren    (a_bist_ren),
    .a_bist_addr   (a_bist_addr),
    .a_bist_din    (a_bist_din),
    .a_dout        (a_dout),
    .b_bist_en     (b_bist_en),
    .b_bist_men    (b_bist_men),
    .b_bist_wen    (b_bist_wen),
    .b_bist_ren    (b_bist_ren),
    .b_bist_addr   (b_bist_addr),
    .b_bist_din    (b_bist_din),
    .b_dout        (b_dout)
  );

  tdca_bist_control u_bist_control (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_fmt          (clk_fmt),
    .fmt_rst_n        (fmt_rst_n),
    .bist_request     (bist_request),
    .quadrant_free    (quadrant_free),
    .merge_idle       (merge_idle),
    .fifo_holding     (fifo_holding),
    .fifo_open        (fifo_open),
    .bist_start       (bist_start),
    .quadrant_done    (bist_done),
    .quadrant_fail    (bist_fail),
    .rejected         (rejected),
    .write_hold       (write_hold),
    .read_hold        (read_hold),
    .a_bist_en        (a_bist_en),
    .a_bist_men       (a_bist_men),
    .a_bist_wen       (a_bist_wen),
    .a_bist_ren       (a_bist_ren),
    .a_bist_addr      (a_bist_addr),
    .a_bist_din       (a_bist_din),
    .a_dout           (a_dout),
    .b_bist_en        (b_bist_en),
    .b_bist_men       (b_bist_men),
    .b_bist_wen       (b_bist_wen),
    .b_bist_ren       (b_bist_ren),
    .b_bist_addr      (b_bist_addr),
    .b_bist_din       (b_bist_din),
    .b_dout           (b_dout),
    .running          (bist_running),
    .finished         (bist_finished),
    .result           (bist_result),
    .refused          (bist_refused),
    .refused_quadrant (bist_refused_quadrant)
  );

  // Intensity bus, one group in each channel

  tdca_intensity_pipe #(.WIDTH(72)) u_intensity_west (
    .clk      (clk_fmt),
    .rst_n    (fmt_rst_n),
    .data_in  (intensity_in[71:0]),
    .data_out (intensity_out[71:0])
  );

  tdca_intensity_pipe #(.WIDTH(72)) u_intensity_east (
    .clk      (clk_fmt),
    .rst_n    (fmt_rst_n),
    .data_in  (intensity_in[143:72]),
    .data_out (intensity_out[143:72])
  );

endmodule
