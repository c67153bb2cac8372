// 256 x 128 single-port SRAM wrapper with its clock gated by the enable.
module atc_ram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,       // read or write this cycle
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data     // valid in the cycle after a read
);

  logic macro_clk;

  // The fakeram Liberty charges clock energy on every edge whatever ce_in
  // says, so the macro sees an edge only in a cycle with an access.
  atc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
