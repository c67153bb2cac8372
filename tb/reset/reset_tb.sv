// Reset bench that plays the input schedule and logs the control outputs on every falling clock edge.
`timescale 1ps/1ps

module reset_tb;

  integer                 log;
  integer                 events;
  integer                 when;
  reg [`INPUT_WIDTH-1:0]  value;

  `include "reset_dut.svh"

  // SCHEDULE
  // Each line of events.txt gives a time in ps and every input except the
  // clocks from then on.
  initial begin
    log = $fopen("samples.log", "w");
    events = $fopen("events.txt", "r");
    while ($fscanf(events, "%d %b\n", when, value) == 2) begin
      #(when - $time);
      inputs = value;
    end
    #(`RUN_END - $time);
    $fdisplay(log, "END %0t", $time);
    $fclose(log);
    $finish;
  end

endmodule
