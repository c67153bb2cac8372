// Return arbiter of one port: round robin over four slice queues and the fault queue (e11).
module atc_return
  import atc_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // SOURCES
  input  logic [3:0]           slice_valid,
  input  logic [3:0][15:0]     slice_tag,
  input  logic [3:0][39:0]     slice_frame,
  input  logic [3:0][15:0]     slice_attr,
  input  logic [3:0][7:0]      slice_fault,
  input  logic [3:0]           slice_epoch,
  output logic [3:0]           slice_ready,
  input  logic                 fault_valid,
  input  fault_t               fault_head,
  output logic                 fault_pop,

  // PORT
  output logic                 rsp_valid,
  output logic [15:0]          rsp_tag,
  output logic [39:0]          rsp_frame,
  output logic [15:0]          rsp_attr,
  output logic [7:0]           rsp_fault,

  // ACCOUNTING
  output logic                 leave,
  output logic                 leave_epoch,
  output logic                 leave_fault
);

  logic [4:0] request;
  logic [4:0] after_last;
  logic [4:0] masked;
  logic [4:0] grant;
  logic [2:0] last;
  logic [2:0] grant_index;

  response_t  chosen;

  assign request = {fault_valid, slice_valid};

  // ROUND ROBIN
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      after_last[index] = (index[2:0] > last);
    end
    masked = request & after_last;
    if (masked != 5'd0) begin
      grant = masked & (~masked + 5'd1);
    end else begin
      grant = request & (~request + 5'd1);
    end
  end

  always_comb begin
    chosen.tag   = grant[4] ? fault_head.tag : 16'd0;
    chosen.frame = 40'd0;
    chosen.attr  = 16'd0;
    chosen.fault = grant[4] ? fault_head.code : 8'd0;
    chosen.epoch = grant[4] && fault_head.epoch;
    grant_index  = grant[4] ? 3'd4 : 3'd0;
    for (int index = 0; index < 4; index++) begin
      if (grant[index]) begin
        chosen.tag   = chosen.tag | slice_tag[index];
        chosen.frame = chosen.frame | slice_frame[index];
        chosen.attr  = chosen.attr | slice_attr[index];
        chosen.fault = chosen.fault | slice_fault[index];
        chosen.epoch = chosen.epoch | slice_epoch[index];
        grant_index  = grant_index | index[2:0];
      end
    end
  end

  assign slice_ready = grant[3:0];
  assign fault_pop   = grant[4];
  assign leave       = |grant;
  assign leave_epoch = chosen.epoch;
  assign leave_fault = (chosen.fault != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last      <= 3'd4;
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= leave;
      if (leave) begin
        last <= grant_index;
      end
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (leave) begin
      rsp_tag   <= chosen.tag;
      rsp_frame <= chosen.frame;
      rsp_attr  <= chosen.attr;
      rsp_fault <= chosen.fault;
    end
  end

endmodule
