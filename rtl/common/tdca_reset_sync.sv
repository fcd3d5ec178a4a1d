// Reset synchronizer

module tdca_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] release_chain;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // Hold the reset inactive in scan mode
  assign rst_out_n = release_chain[1] | scan_mode;

endmodule
