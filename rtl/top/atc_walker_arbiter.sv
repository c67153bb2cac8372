// Walker arbiter: merges the slices' walks onto miss_ and routes fills to their slice.
module atc_walker_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            open,               // 0 while init runs

  // WALKS FROM THE SLICES
  input  logic [3:0]       slice_miss_valid,
  output logic [3:0]       slice_miss_ready,
  input  logic [3:0][3:0]  slice_miss_entry,
  input  logic [3:0][7:0]  slice_miss_region,
  input  logic [3:0][39:0] slice_miss_vpn,
  input  logic [3:0][1:0]  slice_miss_size,
  input  logic [3:0][3:0]  slice_miss_access,

  // WALK PORT
  output logic            miss_valid,
  input  logic            miss_ready,
  output logic [5:0]      miss_id,
  output logic [7:0]      miss_region,
  output logic [39:0]     miss_vpn,
  output logic [1:0]      miss_size,
  output logic [7:0]      miss_access,

  // FILL PORT
  input  logic            fill_valid,
  output logic            fill_ready,
  input  logic [5:0]      fill_id,
  input  logic [39:0]     fill_frame,
  input  logic [15:0]     fill_attr,
  input  logic [7:0]      fill_fault,

  // FILLS TOWARD THE SLICES
  output logic [3:0]      slice_fill_valid,
  input  logic [3:0]      slice_fill_ready,
  output logic [3:0]      slice_fill_entry,
  output logic [39:0]     slice_fill_frame,
  output logic [15:0]     slice_fill_attr,
  output logic [7:0]      slice_fill_fault,

  // STATUS
  output logic [3:0]      slice_wake,
  output logic            walk_taken,
  output logic            fill_taken,
  output logic            fill_dropped
);

  // WALK ARBITRATION
  logic [3:0]  after_last;
  logic [3:0]  masked;
  logic [3:0]  grant;                // registered, a subset of the valid walks
  logic [3:0]  waiting;              // valid walks that stay valid at the next edge
  logic [3:0]  next_grant;
  logic [1:0]  last;
  logic [1:0]  last_next;
  logic [1:0]  grant_index;
  logic        take;
  logic        incoming;
  logic [59:0] incoming_walk;      // slice, entry, region, vpn, size, access
  logic        skid_valid;
  logic [59:0] skid_walk;
  logic [59:0] out_walk;
  logic        out_free;

  // The grant is chosen one cycle ahead among the walks that will still be
  // valid, so that a slice's ready never waits for the other slices' valids,
  // which come from across the die. A walk taken at this edge leaves its
  // slice out of the next grant, and a new walk waits one cycle.
  assign take      = !skid_valid;
  assign incoming  = take && (grant != 4'd0);
  assign waiting   = slice_miss_valid & ~slice_miss_ready;
  assign last_next = incoming ? grant_index : last;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      after_last[index] = (index[1:0] > last_next);
    end
    masked = waiting & after_last;
    if (masked != 4'd0) begin
      next_grant = masked & (~masked + 4'd1);
    end else begin
      next_grant = waiting & (~waiting + 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 4'd0;
    end else begin
      grant <= next_grant;
    end
  end

  always_comb begin
    grant_index   = 2'd0;
    incoming_walk = '0;
    for (int index = 0; index < 4; index++) begin
      if (grant[index]) begin
        grant_index   = grant_index | index[1:0];
        incoming_walk = incoming_walk | {index[1:0], slice_miss_entry[index], slice_miss_region[index],
                                         slice_miss_vpn[index], slice_miss_size[index], slice_miss_access[index]};
      end
    end
  end

  assign slice_miss_ready = take ? grant : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else begin
      last <= last_next;
    end
  end

  // WALK OUTPUT REGISTER AND SKID
  assign out_free   = !miss_valid || miss_ready;
  assign walk_taken = miss_valid && miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      miss_valid <= skid_valid || incoming;
      skid_valid <= 1'b0;
    end else if (incoming) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out_walk <= skid_walk;
    end else if (out_free && incoming) begin
      out_walk <= incoming_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && incoming) begin
      skid_walk <= incoming_walk;
    end
  end

  assign miss_id     = out_walk[59:54];
  assign miss_region = out_walk[53:46];
  assign miss_vpn    = out_walk[45:6];
  assign miss_size   = out_walk[5:4];
  assign miss_access = {4'd0, out_walk[3:0]};

  // WALKS HELD BY THE WALKER
  // A walk counts as taken only at the miss_ handshake. The slice marks its
  // entry when the walk enters the output register here, which can be many
  // cycles earlier, so a fill naming a walk still waiting on miss_ is judged
  // here. A fill at the same edge as its walk's handshake is accepted,
  // because the interface sets no minimum walk latency. The fill is judged
  // in its first capture cycle from the registered id, which keeps the
  // fill_id pins off the 64-way select. A stray fill judged at the edge of
  // its walk's handshake must not clear that walk, so the set comes first.
  logic [63:0] walk_out;
  logic        capture_fresh;
  logic        fresh_known;
  logic [5:0]  capture_id;

  assign fresh_known = walk_out[capture_id];

  always_ff @(posedge clk) begin
    for (int id = 0; id < 64; id++) begin
      if (!rst_n) begin
        walk_out[id] <= 1'b0;
      end else if (walk_taken && miss_id == 6'(id)) begin
        walk_out[id] <= 1'b1;
      end else if (capture_fresh && capture_id == 6'(id)) begin
        walk_out[id] <= 1'b0;
      end
    end
  end

  // FILL CAPTURE AND PRESENTATION
  // The fill waits one cycle in the capture stage so that its slice's root
  // gate is open an edge before the fill arrives. A fill for no walk held by
  // the walker leaves the capture stage as a drop.
  logic        capture_valid;
  logic        capture_known;
  logic        known_held;
  logic        capture_drop;
  logic [69:0] capture_fill;       // id, frame, attr, fault
  logic        present_valid;
  logic [69:0] present_fill;
  logic        present_taken;
  logic        present_free;
  logic        capture_move;
  logic        capture_valid_next;
  logic        present_valid_next;
  logic [1:0]  present_slice;

  assign fill_taken    = fill_valid && fill_ready;
  assign present_slice = present_fill[69:68];
  assign present_taken = present_valid && slice_fill_ready[present_slice];
  assign present_free  = !present_valid || present_taken;
  assign capture_id    = capture_fill[69:64];
  assign capture_known = capture_fresh ? fresh_known : known_held;
  assign capture_drop  = capture_valid && !capture_known;
  assign capture_move  = capture_valid && capture_known && present_free;
  assign fill_dropped  = capture_drop;

  assign capture_valid_next = fill_taken || (capture_valid && capture_known && !present_free);
  assign present_valid_next = capture_move || (present_valid && !present_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_fresh <= 1'b0;
      present_valid <= 1'b0;
      fill_ready    <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      capture_fresh <= fill_taken;
      present_valid <= present_valid_next;
      fill_ready    <= open && !(capture_valid_next && present_valid_next);
    end
  end

  // The capture register loads whenever the port is ready, valid or not,
  // because its clock gate's enable from the fill_valid port missed by
  // 36 ps. While the capture stage holds a fill, fill_ready is low.
  always_ff @(posedge clk) begin
    if (fill_ready) begin
      capture_fill <= {fill_id, fill_frame, fill_attr, fill_fault};
    end
    if (capture_fresh) begin
      known_held <= fresh_known;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_move) begin
      present_fill <= capture_fill;
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      slice_fill_valid[index] = present_valid && (present_slice == index[1:0]);
      slice_wake[index]       = slice_fill_valid[index] || (capture_valid && (capture_fill[69:68] == index[1:0]));
    end
  end

  assign slice_fill_entry = present_fill[67:64];
  assign slice_fill_frame = present_fill[63:24];
  assign slice_fill_attr  = present_fill[23:8];
  assign slice_fill_fault = present_fill[7:0];

endmodule
