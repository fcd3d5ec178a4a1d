// Netlist with one banned delay cell
module banned_cell(clk, rst_n, scan_en, scan_in, data_in, data_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  wire buffered;
  wire held;
  wire \u_flop[0].q ;

  sg13g2_buf_2 u_in (
    .A(data_in),
    .X(buffered)
  );
  sg13g2_dlygate4sd3_1 u_hold (
    .A(buffered),
    .X(held)
  );
  sg13g2_sdfrbpq_2 \u_flop[0]  (
    .CLK(clk),
    .D(held),
    .Q(\u_flop[0].q ),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .SCE(scan_en)
  );
  sg13g2_inv_1 u_out (
    .A(\u_flop[0].q ),
    .Y(data_out)
  );
endmodule
