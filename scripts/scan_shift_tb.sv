// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;

  logic              shift_clock = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] vector;
  string             pattern_name;
  string             result_name;
  integer            pattern_file;
  integer            result_file;
  integer            cycle;

  // Shift at 25 MHz
  always #20 shift_clock = ~shift_clock;
@LATE_CLOCKS@

  @TOP@ dut (
@CONNECTIONS@
  );

  // Drive each vector at a falling edge, after recording what the last rising edge shifted out
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_name) || !$value$plusargs("results=%s", result_name))
      $fatal(1, "scan shift bench: +patterns= and +results= are needed");
    pattern_file = $fopen(pattern_name, "r");
    result_file = $fopen(result_name, "w");
    if (pattern_file == 0 || result_file == 0)
      $fatal(1, "scan shift bench: cannot open %s or %s", pattern_name, result_name);

    cycle = 0;
    while ($fscanf(pattern_file, "%b\n", vector) == 1) begin
      @(negedge shift_clock);
      $fwrite(result_file, "%b\n", scan_out);
      scan_in = vector;
      cycle++;
      if (cycle % 500 == 0)
        $display("scan shift bench: %0d cycles", cycle);
    end
    @(negedge shift_clock);
    $fwrite(result_file, "%b\n", scan_out);
    $fclose(result_file);
    $display("scan shift bench: done after %0d cycles", cycle);
    $finish;
  end

endmodule
