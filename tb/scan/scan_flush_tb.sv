// Shift bench that drives one pattern bit per cycle into every chain and logs scan_out.
`timescale 1ns/1ps

module scan_flush_tb;

  reg                     clock = 1'b0;
  reg  [`SCAN_WIDTH-1:0]  scan_in;
  wire [`SCAN_WIDTH-1:0]  scan_out;
  reg  [`SCAN_WIDTH-1:0]  pattern [0:`SCAN_CYCLES-1];
  integer                 cycle;
  integer                 log;

  `include "scan_flush_dut.svh"

  always #(`SHIFT_HALF_PERIOD) clock = ~clock;

  // SHIFT
  // scan_out is logged on each falling edge, after the rising edge that
  // moved the chains, and the next bit is applied right after.
  initial begin
    $readmemb("pattern.mem", pattern);
    log = $fopen("scan_out.log", "w");
    scan_in = pattern[0];
    for (cycle = 1; cycle <= `SCAN_CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(log, "%b", scan_out);
      if (cycle < `SCAN_CYCLES)
        scan_in = pattern[cycle];
    end
    $fclose(log);
    $finish;
  end

endmodule
