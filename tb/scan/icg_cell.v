// Integrated clock gate model for netlist simulation, a latch that is open while CLK is low followed by an AND.
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  // An unknown CLK leaves the latch unknown unless its input equals what it holds.
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latched = ENA | SE;
    else if (CLK !== 1'b1 && enable_latched !== (ENA | SE))
      enable_latched = 1'bx;

  assign GCLK = CLK & enable_latched;

endmodule
