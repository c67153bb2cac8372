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
  output logic                 sent_fault
);

  // HOLDING REGISTERS
  // Each slice's ready comes from a register, because a slice's response
  // valid and the grant of another slice met in one cycle across the spine
  // and missed by 75 ps. A response that loses arbitration waits here, and
  // its slice is held off until it has left, so a slice's responses stay in
  // order.
  logic [3:0]       held_valid;
  logic [3:0][15:0] held_tag;
  logic [3:0][39:0] held_frame;
  logic [3:0][15:0] held_attr;
  logic [3:0][7:0]  held_fault;
  logic [3:0]       held_epoch;
  logic [3:0]       source_valid;
  logic [3:0][15:0] source_tag;
  logic [3:0][39:0] source_frame;
  logic [3:0][15:0] source_attr;
  logic [3:0][7:0]  source_fault;
  logic [3:0]       source_epoch;

  assign source_valid = held_valid | slice_valid;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      source_tag[index]   = held_valid[index] ? held_tag[index] : slice_tag[index];
      source_frame[index] = held_valid[index] ? held_frame[index] : slice_frame[index];
      source_attr[index]  = held_valid[index] ? held_attr[index] : slice_attr[index];
      source_fault[index] = held_valid[index] ? held_fault[index] : slice_fault[index];
      source_epoch[index] = held_valid[index] ? held_epoch[index] : slice_epoch[index];
    end
  end

  assign slice_ready = ~held_valid;

  // ROUND ROBIN
  // A requester beats another when it comes earlier after the last grant.
  // The comparison is made from the last grant alone, so the requests pass
  // through two gate levels to the grant.
  logic [4:0]      request;
  logic [4:0]      grant;
  logic [2:0]      last;
  logic [2:0]      grant_index;
  logic [4:0]      beats [5];      // beats[index][other]
  logic [4:0]      beaten_by;
  logic [2:0]      rank [5];

  response_t       chosen;

  assign request = {fault_valid, source_valid};

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      rank[index] = (index[2:0] > last) ? (index[2:0] - last - 3'd1) : (index[2:0] + 3'd4 - last);
    end
    for (int index = 0; index < 5; index++) begin
      for (int other = 0; other < 5; other++) begin
        beaten_by[other] = (rank[other] < rank[index]);
      end
      beats[index] = beaten_by;
    end
    for (int index = 0; index < 5; index++) begin
      grant[index] = request[index] && ((request & beats[index]) == 5'd0);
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
        chosen.tag   = chosen.tag | source_tag[index];
        chosen.frame = chosen.frame | source_frame[index];
        chosen.attr  = chosen.attr | source_attr[index];
        chosen.fault = chosen.fault | source_fault[index];
        chosen.epoch = chosen.epoch | source_epoch[index];
        grant_index  = grant_index | index[2:0];
      end
    end
  end

  assign fault_pop   = grant[4];
  assign leave       = |request;
  assign leave_epoch = chosen.epoch;

  // A fault response is counted from the response register, in the cycle
  // after it leaves, so that the event counter's input does not hang on the
  // grant. Taken from the grant, it was the worst setup path of the eighth
  // top build (u_slice0 response valid into the register block's event
  // register: -10.0 ps at sign-off, -28.4 ps in flat timing).
  assign sent_fault  = rsp_valid && (rsp_fault != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last       <= 3'd4;
      rsp_valid  <= 1'b0;
      held_valid <= 4'd0;
    end else begin
      rsp_valid  <= leave;
      held_valid <= source_valid & ~grant[3:0];
      if (leave) begin
        last <= grant_index;
      end
    end
  end

  // A slice's response is copied whenever its register is free, granted or
  // not, so that the copy's enable does not wait for the grant.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (slice_valid[index] && !held_valid[index]) begin
        held_tag[index]   <= slice_tag[index];
        held_frame[index] <= slice_frame[index];
        held_attr[index]  <= slice_attr[index];
        held_fault[index] <= slice_fault[index];
        held_epoch[index] <= slice_epoch[index];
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
