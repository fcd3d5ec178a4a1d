// Two-entry valid/ready pipeline register

module tdca_stream_register #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // A main and a spare entry. The ready upstream is a flop, so no path runs
  // through from the consumer, and one word moves every cycle.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;

  assign in_ready = !spare_valid;
  assign push = in_valid && !spare_valid;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else if (flush) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop || !out_valid) begin
        out_valid <= spare_valid || push;
        out_data <= spare_valid ? spare_data : in_data;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
        spare_data <= in_data;
      end
    end
  end

endmodule
