// March C- memory test engine

module tdca_bist_march #(
  parameter int ADDR_BITS = 10,
  parameter int MEMS      = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic [MEMS-1:0]       fail,
  output logic                  bist_en,
  output logic                  mem_men,
  output logic                  mem_wen,
  output logic                  mem_ren,
  output logic [ADDR_BITS-1:0]  mem_addr,
  output logic [31:0]           mem_din,
  input  logic [32*MEMS-1:0]    mem_dout
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ENTER = 2'd1,
    RUN   = 2'd2,
    LEAVE = 2'd3
  } state_t;

  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = '1;

  state_t                 state;
  logic [2:0]             settle;
  logic [2:0]             element;
  logic                   second;
  logic [ADDR_BITS-1:0]   address;

  logic                   paired;
  logic                   descending;
  logic                   is_read;
  logic                   is_write;
  logic                   read_value;
  logic                   write_value;
  logic                   word_done;
  logic                   element_done;

  logic [2:0]             check_valid;
  logic [2:0]             check_value;
  logic [32*MEMS-1:0]     dout_q;

  // Decode the element: 0 w0; 1 up r0,w1; 2 up r1,w0; 3 down r0,w1; 4 down r1,w0; 5 r0
  assign paired = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign is_read = element == 3'd5 || (paired && !second);
  assign is_write = element == 3'd0 || (paired && second);
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign word_done = !paired || second;
  assign element_done = word_done && address == (descending ? '0 : LAST_ADDRESS);

  // Sequence the test. MEN and BIST_MEN stay low for two cycles on each side
  // of every change of bist_en, as the macro requires.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      bist_en <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            settle <= '0;
            element <= '0;
            second <= 1'b0;
            address <= '0;
            done <= 1'b0;
          end
        end
        ENTER: begin
          settle <= settle + 3'd1;
          if (settle == 3'd2) begin
            bist_en <= 1'b1;
          end
          if (settle == 3'd4) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!word_done) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == 3'd5) begin
              state <= LEAVE;
              settle <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
            end
          end
        end
        LEAVE: begin
          settle <= settle + 3'd1;
          if (settle == 3'd2) begin
            bist_en <= 1'b0;
          end
          if (settle == 3'd4) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Drive the memories from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
      mem_din <= '0;
    end else begin
      mem_men <= state == RUN;
      mem_wen <= state == RUN && is_write;
      mem_ren <= state == RUN && is_read;
      mem_addr <= address;
      mem_din <= {32{write_value}};
    end
  end

  // Capture the raw data out; compare two cycles after the read is presented
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= mem_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_value <= '0;
    end else begin
      check_valid <= {check_valid[1:0], state == RUN && is_read};
      check_value <= {check_value[1:0], read_value};
    end
  end

  for (genvar m = 0; m < MEMS; m++) begin : g_check
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[m] <= 1'b0;
      end else if (state == IDLE && start) begin
        fail[m] <= 1'b0;
      end else if (check_valid[2] && dout_q[32*m +: 32] != {32{check_value[2]}}) begin
        fail[m] <= 1'b1;
      end
    end
  end

endmodule
