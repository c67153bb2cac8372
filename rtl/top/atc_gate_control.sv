// Root clock gate enables of the four slices, with the idle hold-off.
module atc_gate_control (
  input  logic       clk,
  input  logic       rst_n,          // asserted asynchronously by the synchronizer
  input  logic       init_active,
  input  logic [3:0] wake,           // registered work for the slice at the next edge
  input  logic [3:0] wake_early,     // a lookup leaving the hash for the slice
  input  logic [3:0] busy,
  input  logic [7:0] holdoff,
  output logic [3:0] enable,
  output logic [3:0] ticked          // the slice clock had an edge at the last clk edge
);

  logic [7:0] holdoff_count [4];
  logic [3:0] holdoff_running;       // holdoff_count is not zero
  logic [3:0] wake_before;
  logic [3:0] gate_open;

  // Each enable is a register of its own, placed beside its gate, because the
  // gate is clocked one partition latency ahead of the top's registers and
  // leaves no time for logic or a long wire. The register takes the work one
  // cycle ahead: a lookup as it leaves the hash for the slice's queue, a fill
  // or an invalidation while it waits a cycle before the slice, and the
  // slice's busy flag straight from its pin. The gate therefore opens for the
  // same edges as work arrives, and closes one cycle after the hold-off ends.
  // It stays open for the two edges after a wake-up while the slice's busy
  // register catches up, whatever the hold-off.
  assign enable = gate_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open       <= 4'hf;
      wake_before     <= 4'd0;
      ticked          <= 4'd0;
      holdoff_running <= 4'd0;
      for (int slice = 0; slice < 4; slice++) begin
        holdoff_count[slice] <= 8'd0;
      end
    end else begin
      ticked      <= gate_open;
      wake_before <= wake;
      for (int slice = 0; slice < 4; slice++) begin
        gate_open[slice] <= init_active || wake[slice] || wake_early[slice] || wake_before[slice]
                            || busy[slice] || holdoff_running[slice];
        if (wake[slice] || busy[slice]) begin
          holdoff_count[slice]   <= holdoff;
          holdoff_running[slice] <= (holdoff != 8'd0);
        end else if (holdoff_running[slice]) begin
          holdoff_count[slice]   <= holdoff_count[slice] - 8'd1;
          holdoff_running[slice] <= (holdoff_count[slice] != 8'd1);
        end
      end
    end
  end

endmodule
