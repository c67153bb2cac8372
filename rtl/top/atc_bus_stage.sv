// One pipeline stage of the DMA write-data bus.
module atc_bus_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_strb,
  input  logic [11:0]  in_tag,
  input  logic         in_last,

  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_strb,
  output logic [11:0]  out_tag,
  output logic         out_last
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
      out_strb <= in_strb;
      out_tag  <= in_tag;
      out_last <= in_last;
    end
  end

endmodule
