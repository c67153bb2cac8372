// Round robin of one slice's input between the two ports' queue heads (e6).
module atc_lookup_arbiter
  import atc_top_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,

  input  logic    tx_valid,
  input  logic    tx_valid_next,
  input  lookup_t tx_head,
  output logic    tx_pop,
  input  logic    rx_valid,
  input  logic    rx_valid_next,
  input  lookup_t rx_head,
  output logic    rx_pop,

  input  logic        lkp_ready,   // slice register output
  output logic        lkp_valid,
  output logic        lkp_port,    // 0 transmit, 1 receive
  output logic [15:0] lkp_tag,
  output logic [3:0]  lkp_access,
  output logic [7:0]  lkp_region,
  output logic [15:0] lkp_gen,
  output logic [1:0]  lkp_size,
  output logic [39:0] lkp_page,
  output logic [7:0]  lkp_set,
  output logic [17:0] lkp_iova_low,
  output logic        lkp_epoch
);

  logic    prefer_rx;
  logic    prefer_rx_next;
  logic    grant_rx;
  logic    take;
  lookup_t chosen;

  // The valid does not wait for lkp_ready, which the slice itself combines
  // with it. Through this arbiter lkp_ready came back into the slice's input
  // register gate, a round trip through the partition's pins in one cycle.
  assign lkp_valid = tx_valid || rx_valid;
  assign take      = lkp_valid && lkp_ready;
  assign lkp_port  = grant_rx;
  assign chosen    = grant_rx ? rx_head : tx_head;
  assign tx_pop    = take && !grant_rx;
  assign rx_pop    = take && grant_rx;

  assign lkp_tag      = chosen.tag;
  assign lkp_access   = chosen.access;
  assign lkp_region   = chosen.region;
  assign lkp_gen      = chosen.gen;
  assign lkp_size     = chosen.size;
  assign lkp_page     = chosen.page;
  assign lkp_set      = chosen.set;
  assign lkp_iova_low = chosen.iova_low;
  assign lkp_epoch    = chosen.epoch;

  // GRANT
  // The grant is a register, computed from the queues' next flags, because
  // it selects every lookup field (about 120 loads) on a path that ends at
  // the partition's pins. Taken from the flags' outputs it missed setup by
  // 16 ps there.
  assign prefer_rx_next = take ? !grant_rx : prefer_rx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_rx <= 1'b0;
      grant_rx  <= 1'b0;
    end else begin
      prefer_rx <= prefer_rx_next;
      grant_rx  <= rx_valid_next && (!tx_valid_next || prefer_rx_next);
    end
  end

  // CHECK ARMING
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (grant_rx == (rx_valid && (!tx_valid || prefer_rx)));
    end
  end

endmodule
