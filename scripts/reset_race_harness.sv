module reset_race_harness (
  input logic                      cfg_clk,
  input logic                      cfg_rst_n,
  input logic [`RESET_COPIES-1:0]  reset_copy,   // cfg_rst_n as each load sees it
  input logic                      cfg_req,
  input logic                      cfg_write,
  input logic [15:0]               cfg_addr,
  input logic [63:0]               cfg_wdata,
  input logic                      ack_level,
  input logic                      active_level,
  input logic [63:0]               read_data
);

  logic        cfg_ack;
  logic [63:0] cfg_rdata;
  logic        request_level;
  logic        held_write;
  logic [12:0] held_address;
  logic [63:0] held_data;

  atc_cfg_port port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_rst_n_copy (reset_copy),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .request_level  (request_level),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_data      (held_data),
    .ack_level      (ack_level),
    .active_level   (active_level),
    .read_data      (read_data)
  );

  // PREVIOUS EDGE
  logic        started = 1'b0;
  logic        reset_before;
  logic        request_before;
  logic        ack_before;
  logic        write_presented;
  logic [12:0] address_presented;
  logic [63:0] data_presented;
  logic [1:0]  accesses_acknowledged = 2'd0;
  logic        skewed = 1'b0;            // some load has seen cfg_rst_n late

  always_ff @(posedge cfg_clk) begin
    started           <= 1'b1;
    reset_before      <= cfg_rst_n;
    request_before    <= request_level;
    ack_before        <= cfg_ack;
    write_presented   <= cfg_write;
    address_presented <= cfg_addr[15:3];
    data_presented    <= cfg_wdata;
    if (reset_copy != {`RESET_COPIES{cfg_rst_n}}) begin
      skewed <= 1'b1;
    end
    if (started && cfg_ack && !ack_before && accesses_acknowledged != 2'd3) begin
      accesses_acknowledged <= accesses_acknowledged + 2'd1;
    end
  end

  // RESET ARRIVAL
  // Every load sees cfg_rst_n either at this edge or one edge late. The
  // release may lag as well, which is wider than the synchronous release of
  // the reset synchronizer. The port starts in reset at the first edge.
  always_comb begin
    if (!started) begin
      assume (!cfg_rst_n);
      assume (reset_copy == '0);
    end else begin
      assume (((reset_copy ^ {`RESET_COPIES{cfg_rst_n}}) & (reset_copy ^ {`RESET_COPIES{reset_before}})) == '0);
    end
  end

  // HELD ACCESS ON A NEW REQUEST
  always_comb begin
    if (started && request_level && !request_before) begin
      held_write_taken: assert (held_write == write_presented);
      held_address_taken: assert (held_address == address_presented);
      held_data_taken: assert (held_data == data_presented);
    end
  end

  // REACHED WITHIN THE DEPTH
  always_comb begin
    if (started && request_level && !request_before) begin
      request_in_reset: cover (!reset_before);
      second_access: cover (accesses_acknowledged != 2'd0 && !skewed);
    end
  end

endmodule
