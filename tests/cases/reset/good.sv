// Reset test case in which every control output comes from a flop that the reset clears.
module reset_case (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic req_valid,
  output logic req_ready,
  output logic rsp_valid,
  input  logic cfg_req,
  output logic cfg_ack
);

  // CLK DOMAIN
  logic [1:0] rst_stages;
  logic       reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stages <= 2'b00;
    end else begin
      rst_stages <= {rst_stages[0], 1'b1};
    end
  end

  assign reset = !rst_stages[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      req_ready <= 1'b1;
      rsp_valid <= req_valid && req_ready;
    end
  end

  // CFG_CLK DOMAIN
  logic [1:0] cfg_rst_stages;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_rst_stages <= 2'b00;
    end else begin
      cfg_rst_stages <= {cfg_rst_stages[0], 1'b1};
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_stages[1]) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req && !cfg_ack;
    end
  end

endmodule
