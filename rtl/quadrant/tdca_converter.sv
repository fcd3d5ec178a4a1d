// Converter arm state and code queue

module tdca_converter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  arm_timeout,
  input  logic [3:0]  guard,
  input  logic        arm,
  input  logic [5:0]  arm_pixel,
  input  logic        tdc_valid,
  input  logic [13:0] tdc_code,
  input  logic        pop,
  output logic        free,
  output logic        gate_enable,
  output logic        line_open,
  output logic [5:0]  select,
  output logic        head_valid,
  output logic [5:0]  head_pixel,
  output logic [13:0] head_code,
  output logic        release_valid,
  output logic        dropped,
  output logic        active
);

  typedef enum logic [1:0] {
    FREE  = 2'd0,
    ARMED = 2'd1,
    GUARD = 2'd2,
    HELD  = 2'd3
  } state_t;

  // Guard length after reset, equal to the reset value of GUARD.
  localparam logic [9:0] RESET_GUARD = 10'd5;

  state_t      state;
  logic        owned;
  logic [9:0]  count;
  logic        input_valid;
  logic [13:0] input_code;
  logic [1:0]  level;
  logic [19:0] entry [2];

  logic        accept;
  logic        push;
  logic        room;
  logic        waiting;
  logic        last_count;

  // register the boundary inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_code  <= '0;
    end else begin
      input_valid <= tdc_valid;
      input_code  <= tdc_code;
    end
  end

  // classify the registered code
  assign accept  = input_valid & ((state == ARMED) | ((state == GUARD) & owned));
  assign dropped = input_valid & ~accept;
  assign push    = accept;

  // A converter goes free with its code only if another code still fits,
  // counting a pop in the same cycle.
  always_comb begin
    case ({push, pop})
      2'b10:   room = level == 2'd0;
      2'b01:   room = 1'b1;
      default: room = level != 2'd2;
    endcase
  end

  assign waiting       = tdc_valid | input_valid | (level != 2'd0);
  assign last_count    = count == 10'd1;
  assign release_valid = (state == GUARD) & owned & last_count & ~waiting;

  // step the arm state
  // Wherever the enable falls, line_open falls with it for one cycle, which
  // holds the steered line low so that the gate's latch closes even on a
  // pixel line that is still high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= GUARD;
      owned       <= 1'b0;
      count       <= RESET_GUARD;
      gate_enable <= 1'b0;
      line_open   <= 1'b0;
      select      <= '0;
    end else begin
      line_open <= 1'b1;
      case (state)
        FREE: begin
          if (arm) begin
            state  <= ARMED;
            owned  <= 1'b1;
            count  <= arm_timeout;
            select <= arm_pixel;
          end
        end

        ARMED: begin
          if (accept) begin
            gate_enable <= 1'b0;
            state       <= room ? FREE : HELD;
          end else if (tdc_valid) begin
            // Close the gate on the raw strobe. The converter may capture
            // again from the second cycle after it, so this leaves a cycle.
            gate_enable <= 1'b0;
            line_open   <= 1'b0;
          end else if (!gate_enable) begin
            // Open the gate a cycle after the select is written, so the
            // switch has settled before the gate latch can pass it.
            gate_enable <= 1'b1;
          end else if (last_count) begin
            gate_enable <= 1'b0;
            line_open   <= 1'b0;
            state       <= GUARD;
            count       <= 10'(guard);
          end else begin
            count <= count - 10'd1;
          end
        end

        GUARD: begin
          if (accept) begin
            state <= room ? FREE : HELD;
          end else if (!last_count) begin
            count <= count - 10'd1;
          end else if (!waiting) begin
            state <= FREE;
            owned <= 1'b0;
          end
        end

        HELD: begin
          if (pop) begin
            state <= FREE;
          end
        end

        default: begin
          state <= GUARD;
        end
      endcase
    end
  end

  // write and pop the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level    <= 2'd0;
      entry[0] <= '0;
      entry[1] <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          if (level == 2'd0) begin
            entry[0] <= {select, input_code};
          end else begin
            entry[1] <= {select, input_code};
          end
          level <= level + 2'd1;
        end

        2'b01: begin
          entry[0] <= entry[1];
          level    <= level - 2'd1;
        end

        2'b11: begin
          if (level == 2'd1) begin
            entry[0] <= {select, input_code};
          end else begin
            entry[0] <= entry[1];
            entry[1] <= {select, input_code};
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign free       = state == FREE;
  assign head_valid = level != 2'd0;
  assign head_pixel = entry[0][19:14];
  assign head_code  = entry[0][13:0];
  assign active     = (state != FREE) | input_valid | head_valid;

  // check queue use
  assert property (@(posedge clk) disable iff (!rst_n) push & ~pop |-> level != 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) arm |-> state == FREE);

endmodule
