// Address translation cache: two ingress pipes, crossbar, four slices and the register port.
module atc_top
  import atc_pkg::*;
#(
  parameter int MISSQ_DEPTH = 16
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // TRANSMIT REQUESTS
  input  logic         tx_req_valid,
  output logic         tx_req_ready,
  input  logic [7:0]   tx_req_endpoint,
  input  logic [47:0]  tx_req_offset,
  input  logic [15:0]  tx_req_length,
  input  logic [7:0]   tx_req_access,
  input  logic [15:0]  tx_req_tag,

  // RECEIVE REQUESTS
  input  logic         rx_req_valid,
  output logic         rx_req_ready,
  input  logic [7:0]   rx_req_endpoint,
  input  logic [47:0]  rx_req_offset,
  input  logic [15:0]  rx_req_length,
  input  logic [7:0]   rx_req_access,
  input  logic [15:0]  rx_req_tag,

  // TRANSMIT RESPONSES
  output logic         tx_rsp_valid,
  output logic [15:0]  tx_rsp_tag,
  output logic [39:0]  tx_rsp_frame,
  output logic [15:0]  tx_rsp_attr,
  output logic [7:0]   tx_rsp_fault,

  // RECEIVE RESPONSES
  output logic         rx_rsp_valid,
  output logic [15:0]  rx_rsp_tag,
  output logic [39:0]  rx_rsp_frame,
  output logic [15:0]  rx_rsp_attr,
  output logic [7:0]   rx_rsp_fault,

  // PAGE WALKS
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [5:0]   miss_id,
  output logic [7:0]   miss_region,
  output logic [39:0]  miss_vpn,
  output logic [1:0]   miss_size,
  output logic [7:0]   miss_access,

  // FILLS
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_id,
  input  logic [39:0]  fill_frame,
  input  logic [15:0]  fill_attr,
  input  logic [7:0]   fill_fault,

  // DMA WRITE-DATA BUS
  input  logic         dma_in_valid,
  input  logic [511:0] dma_in_data,
  input  logic [63:0]  dma_in_strb,
  input  logic [11:0]  dma_in_tag,
  input  logic         dma_in_last,
  output logic         dma_out_valid,
  output logic [511:0] dma_out_data,
  output logic [63:0]  dma_out_strb,
  output logic [11:0]  dma_out_tag,
  output logic         dma_out_last,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [63:0]  cfg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  import atc_top_pkg::*;

  // RESETS
  logic       rst_n_sync;
  logic       cfg_rst_n_sync;
  logic [3:0] slice_rst_n;

  atc_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n_sync)
  );

  atc_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n_sync)
  );

  // One register per slice here, and one more inside the slice.
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{rst_n_sync}};
  end

  // REGISTER PORT
  logic        cfg_ack_q;
  logic        request_level;
  logic        held_write;
  logic [12:0] held_address;
  logic [63:0] held_data;
  logic        ack_level;
  logic        active_level;
  logic [63:0] register_read_data;

  atc_cfg_port u_cfg_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n_sync),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack_q),
    .cfg_rdata     (cfg_rdata),
    .request_level (request_level),
    .held_write    (held_write),
    .held_address  (held_address),
    .held_data     (held_data),
    .ack_level     (ack_level),
    .active_level  (active_level),
    .read_data     (register_read_data)
  );

  logic         init_active;
  logic         table_ep_write;
  logic         table_rgn_write;
  logic         table_ep_read;
  logic         table_rgn_read;
  logic         table_busy_tx;
  logic         table_busy_rx;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  logic [63:0]  tx_ep_read_data;
  logic [127:0] tx_rgn_read_data;
  logic [63:0]  rx_ep_read_data;
  logic [127:0] rx_rgn_read_data;
  logic         start_wrap;
  logic [7:0]   wrap_region;
  logic         bump;
  logic [7:0]   bump_region;
  logic         wrap_ready;
  logic         inv_busy;
  logic         inv_wrap_running;
  logic [15:0]  inv_completed;
  logic [7:0]   gate_holdoff;
  logic         tx_accepted;
  logic         rx_accepted;
  logic         tx_leave;
  logic         rx_leave;
  logic         tx_leave_epoch;
  logic         rx_leave_epoch;
  logic         tx_sent_fault;
  logic         rx_sent_fault;
  logic         walk_taken;
  logic         fill_taken;
  logic [3:0]   slice_fill_dropped;
  logic         walker_fill_dropped;
  logic [3:0]   slice_ticked;

  atc_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .request_level    (request_level),
    .held_write       (held_write),
    .held_address     (held_address),
    .held_data        (held_data),
    .ack_level        (ack_level),
    .active_level     (active_level),
    .read_data        (register_read_data),
    .init_active      (init_active),
    .table_ep_write   (table_ep_write),
    .table_rgn_write  (table_rgn_write),
    .table_ep_read    (table_ep_read),
    .table_rgn_read   (table_rgn_read),
    .table_busy_tx    (table_busy_tx),
    .table_busy_rx    (table_busy_rx),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .tx_ep_read_data  (tx_ep_read_data),
    .tx_rgn_read_data (tx_rgn_read_data),
    .start_wrap       (start_wrap),
    .wrap_region      (wrap_region),
    .bump             (bump),
    .bump_region      (bump_region),
    .wrap_ready       (wrap_ready),
    .inv_busy         (inv_busy),
    .inv_wrap_running (inv_wrap_running),
    .inv_completed    (inv_completed),
    .gate_holdoff     (gate_holdoff),
    .tx_request       (tx_accepted),
    .rx_request       (rx_accepted),
    .tx_fault         (tx_sent_fault),
    .rx_fault         (rx_sent_fault),
    .walk             (walk_taken),
    .fill             (fill_taken),
    .fill_dropped     ({walker_fill_dropped, slice_fill_dropped & slice_ticked})
  );

  // INVALIDATION
  logic       epoch;
  logic       inv_hold;
  logic       tx_take;
  logic       rx_take;
  logic       inv_valid;
  logic [7:0] inv_region;
  logic       scrub_valid;
  logic [7:0] scrub_region;
  logic       inv_wake;
  logic [3:0] slice_busy;
  logic [3:0] slice_scrub_done;

  atc_invalidate u_invalidate (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .start_wrap       (start_wrap),
    .wrap_region      (wrap_region),
    .bump             (bump),
    .bump_region      (bump_region),
    .wrap_ready       (wrap_ready),
    .tx_take          (tx_take),
    .rx_take          (rx_take),
    .tx_leave         (tx_leave),
    .tx_leave_epoch   (tx_leave_epoch),
    .rx_leave         (rx_leave),
    .rx_leave_epoch   (rx_leave_epoch),
    .slice_busy       (slice_busy),
    .slice_scrub_done (slice_scrub_done & slice_ticked),
    .inv_valid        (inv_valid),
    .inv_region       (inv_region),
    .scrub_valid      (scrub_valid),
    .scrub_region     (scrub_region),
    .slice_wake       (inv_wake),
    .epoch            (epoch),
    .hold             (inv_hold),
    .busy             (inv_busy),
    .wrap_running     (inv_wrap_running),
    .completed        (inv_completed)
  );

  // TABLES
  logic         tx_ep_enable;
  logic         tx_ep_write;
  logic [7:0]   tx_ep_address;
  logic [63:0]  tx_ep_write_data;
  logic         tx_rgn_enable;
  logic         tx_rgn_write;
  logic [7:0]   tx_rgn_address;
  logic [127:0] tx_rgn_write_data;
  logic         rx_ep_enable;
  logic         rx_ep_write;
  logic [7:0]   rx_ep_address;
  logic [63:0]  rx_ep_write_data;
  logic         rx_rgn_enable;
  logic         rx_rgn_write;
  logic [7:0]   rx_rgn_address;
  logic [127:0] rx_rgn_write_data;

  atc_ram_256x64 u_ep_tab_tx (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tx_ep_enable),
    .write      (tx_ep_write),
    .address    (tx_ep_address),
    .write_data (tx_ep_write_data),
    .read_data  (tx_ep_read_data)
  );

  atc_ram_256x128 u_rgn_tab_tx (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tx_rgn_enable),
    .write      (tx_rgn_write),
    .address    (tx_rgn_address),
    .write_data (tx_rgn_write_data),
    .read_data  (tx_rgn_read_data)
  );

  atc_ram_256x64 u_ep_tab_rx (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (rx_ep_enable),
    .write      (rx_ep_write),
    .address    (rx_ep_address),
    .write_data (rx_ep_write_data),
    .read_data  (rx_ep_read_data)
  );

  atc_ram_256x128 u_rgn_tab_rx (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (rx_rgn_enable),
    .write      (rx_rgn_write),
    .address    (rx_rgn_address),
    .write_data (rx_rgn_write_data),
    .read_data  (rx_rgn_read_data)
  );

  // INGRESS PIPES
  logic       tx_ready_q;
  logic       rx_ready_q;
  logic [3:0] tx_slice_full;
  logic [3:0] rx_slice_full;
  logic       tx_fault_full;
  logic       rx_fault_full;
  logic [3:0] tx_slice_push;
  logic [3:0] rx_slice_push;
  logic [3:0] tx_slice_write;
  logic [3:0] rx_slice_write;
  logic [3:0] tx_slice_write_last;
  logic [3:0] rx_slice_write_last;
  logic [3:0] tx_slice_wake;
  logic [3:0] rx_slice_wake;
  logic       tx_fault_push;
  logic       rx_fault_push;
  lookup_t    tx_lookup;
  lookup_t    rx_lookup;
  lookup_t    tx_late_lookup;
  lookup_t    rx_late_lookup;
  fault_t     tx_fault;
  fault_t     rx_fault;
  logic [3:0] tx_head_valid;
  logic [3:0] rx_head_valid;
  logic [3:0] tx_head_valid_next;
  logic [3:0] rx_head_valid_next;
  logic [3:0][LOOKUP_BITS-1:0] tx_head;
  logic [3:0][LOOKUP_BITS-1:0] rx_head;
  logic [3:0] tx_pop;
  logic [3:0] rx_pop;

  atc_ingress u_ingress_tx (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .open             (!init_active),
    .req_valid        (tx_req_valid),
    .req_ready        (tx_ready_q),
    .req_endpoint     (tx_req_endpoint),
    .req_offset       (tx_req_offset),
    .req_length       (tx_req_length),
    .req_access       (tx_req_access[3:0]),
    .req_tag          (tx_req_tag),
    .req_accepted     (tx_accepted),
    .ep_enable        (tx_ep_enable),
    .ep_write         (tx_ep_write),
    .ep_address       (tx_ep_address),
    .ep_write_data    (tx_ep_write_data),
    .ep_read_data     (tx_ep_read_data),
    .rgn_enable       (tx_rgn_enable),
    .rgn_write        (tx_rgn_write),
    .rgn_address      (tx_rgn_address),
    .rgn_write_data   (tx_rgn_write_data),
    .rgn_read_data    (tx_rgn_read_data),
    .table_ep_write   (table_ep_write),
    .table_rgn_write  (table_rgn_write),
    .table_ep_read    (table_ep_read),
    .table_rgn_read   (table_rgn_read),
    .table_busy       (table_busy_tx),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .epoch            (epoch),
    .hold             (inv_hold),
    .epoch_take       (tx_take),
    .slice_full       (tx_slice_full),
    .slice_pop        (tx_pop),
    .fault_full       (tx_fault_full),
    .slice_push       (tx_slice_push),
    .slice_write      (tx_slice_write),
    .slice_write_last (tx_slice_write_last),
    .slice_wake       (tx_slice_wake),
    .fault_push       (tx_fault_push),
    .lookup           (tx_lookup),
    .late_lookup      (tx_late_lookup),
    .fault            (tx_fault)
  );

  // Register reads of the tables use the transmit copy only.
  atc_ingress u_ingress_rx (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .open             (!init_active),
    .req_valid        (rx_req_valid),
    .req_ready        (rx_ready_q),
    .req_endpoint     (rx_req_endpoint),
    .req_offset       (rx_req_offset),
    .req_length       (rx_req_length),
    .req_access       (rx_req_access[3:0]),
    .req_tag          (rx_req_tag),
    .req_accepted     (rx_accepted),
    .ep_enable        (rx_ep_enable),
    .ep_write         (rx_ep_write),
    .ep_address       (rx_ep_address),
    .ep_write_data    (rx_ep_write_data),
    .ep_read_data     (rx_ep_read_data),
    .rgn_enable       (rx_rgn_enable),
    .rgn_write        (rx_rgn_write),
    .rgn_address      (rx_rgn_address),
    .rgn_write_data   (rx_rgn_write_data),
    .rgn_read_data    (rx_rgn_read_data),
    .table_ep_write   (table_ep_write),
    .table_rgn_write  (table_rgn_write),
    .table_ep_read    (1'b0),
    .table_rgn_read   (1'b0),
    .table_busy       (table_busy_rx),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .epoch            (epoch),
    .hold             (inv_hold),
    .epoch_take       (rx_take),
    .slice_full       (rx_slice_full),
    .slice_pop        (rx_pop),
    .fault_full       (rx_fault_full),
    .slice_push       (rx_slice_push),
    .slice_write      (rx_slice_write),
    .slice_write_last (rx_slice_write_last),
    .slice_wake       (rx_slice_wake),
    .fault_push       (rx_fault_push),
    .lookup           (rx_lookup),
    .late_lookup      (rx_late_lookup),
    .fault            (rx_fault)
  );

  // VIRTUAL OUTPUT QUEUES AND FAULT QUEUES
  logic       tx_fault_valid;
  logic       rx_fault_valid;
  fault_t     tx_fault_head;
  fault_t     rx_fault_head;
  logic       tx_fault_pop;
  logic       rx_fault_pop;

  for (genvar slice = 0; slice < 4; slice++) begin : g_voq
    atc_queue #(
      .WIDTH   (LOOKUP_BITS),
      .INDEX_W (1)
    ) u_voq_tx (
      .clk            (clk),
      .rst_n          (rst_n_sync),
      .push           (tx_slice_push[slice]),
      .write          (tx_slice_write[slice]),
      .push_data      (tx_lookup),
      .write_last     (tx_slice_write_last[slice]),
      .late_data      (tx_late_lookup),
      .pop            (tx_pop[slice]),
      .not_empty      (tx_head_valid[slice]),
      .not_empty_next (tx_head_valid_next[slice]),
      .full           (tx_slice_full[slice]),
      .head           (tx_head[slice])
    );

    atc_queue #(
      .WIDTH   (LOOKUP_BITS),
      .INDEX_W (1)
    ) u_voq_rx (
      .clk            (clk),
      .rst_n          (rst_n_sync),
      .push           (rx_slice_push[slice]),
      .write          (rx_slice_write[slice]),
      .push_data      (rx_lookup),
      .write_last     (rx_slice_write_last[slice]),
      .late_data      (rx_late_lookup),
      .pop            (rx_pop[slice]),
      .not_empty      (rx_head_valid[slice]),
      .not_empty_next (rx_head_valid_next[slice]),
      .full           (rx_slice_full[slice]),
      .head           (rx_head[slice])
    );
  end

  atc_queue #(
    .WIDTH   (FAULT_BITS),
    .INDEX_W (2)
  ) u_fault_queue_tx (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .push           (tx_fault_push),
    .write          (tx_fault_push),
    .push_data      (tx_fault),
    .write_last     (1'b0),
    .late_data      ('0),
    .pop            (tx_fault_pop),
    .not_empty      (tx_fault_valid),
    .not_empty_next (),
    .full           (tx_fault_full),
    .head           (tx_fault_head)
  );

  atc_queue #(
    .WIDTH   (FAULT_BITS),
    .INDEX_W (2)
  ) u_fault_queue_rx (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .push           (rx_fault_push),
    .write          (rx_fault_push),
    .push_data      (rx_fault),
    .write_last     (1'b0),
    .late_data      ('0),
    .pop            (rx_fault_pop),
    .not_empty      (rx_fault_valid),
    .not_empty_next (),
    .full           (rx_fault_full),
    .head           (rx_fault_head)
  );

  // SLICE ARBITRATION (E6)
  logic [3:0]       lkp_valid;
  logic [3:0]       lkp_ready;
  logic [3:0]       lkp_port;
  logic [3:0][15:0] lkp_tag;
  logic [3:0][3:0]  lkp_access;
  logic [3:0][7:0]  lkp_region;
  logic [3:0][15:0] lkp_gen;
  logic [3:0][1:0]  lkp_size;
  logic [3:0][39:0] lkp_page;
  logic [3:0][7:0]  lkp_set;
  logic [3:0][17:0] lkp_iova_low;
  logic [3:0]       lkp_epoch;

  for (genvar slice = 0; slice < 4; slice++) begin : g_lookup
    atc_lookup_arbiter u_lookup_arbiter (
      .clk           (clk),
      .rst_n         (rst_n_sync),
      .tx_valid      (tx_head_valid[slice]),
      .tx_valid_next (tx_head_valid_next[slice]),
      .tx_head       (tx_head[slice]),
      .tx_pop        (tx_pop[slice]),
      .rx_valid      (rx_head_valid[slice]),
      .rx_valid_next (rx_head_valid_next[slice]),
      .rx_head       (rx_head[slice]),
      .rx_pop        (rx_pop[slice]),
      .lkp_ready     (lkp_ready[slice]),
      .lkp_valid     (lkp_valid[slice]),
      .lkp_port      (lkp_port[slice]),
      .lkp_tag       (lkp_tag[slice]),
      .lkp_access    (lkp_access[slice]),
      .lkp_region    (lkp_region[slice]),
      .lkp_gen       (lkp_gen[slice]),
      .lkp_size      (lkp_size[slice]),
      .lkp_page      (lkp_page[slice]),
      .lkp_set       (lkp_set[slice]),
      .lkp_iova_low  (lkp_iova_low[slice]),
      .lkp_epoch     (lkp_epoch[slice])
    );
  end

  // WALKS AND FILLS
  logic             miss_valid_q;
  logic             fill_ready_q;
  logic [3:0]       slice_miss_valid;
  logic [3:0]       slice_miss_ready;
  logic [3:0][3:0]  slice_miss_entry;
  logic [3:0][7:0]  slice_miss_region;
  logic [3:0][39:0] slice_miss_vpn;
  logic [3:0][1:0]  slice_miss_size;
  logic [3:0][3:0]  slice_miss_access;
  logic [3:0]       slice_fill_valid;
  logic [3:0]       slice_fill_ready;
  logic [3:0]       slice_fill_entry;
  logic [39:0]      slice_fill_frame;
  logic [15:0]      slice_fill_attr;
  logic [7:0]       slice_fill_fault;
  logic [3:0]       walker_wake;

  atc_walker_arbiter u_walker_arbiter (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .open              (!init_active),
    .slice_miss_valid  (slice_miss_valid),
    .slice_miss_ready  (slice_miss_ready),
    .slice_miss_entry  (slice_miss_entry),
    .slice_miss_region (slice_miss_region),
    .slice_miss_vpn    (slice_miss_vpn),
    .slice_miss_size   (slice_miss_size),
    .slice_miss_access (slice_miss_access),
    .miss_valid        (miss_valid_q),
    .miss_ready        (miss_ready),
    .miss_id           (miss_id),
    .miss_region       (miss_region),
    .miss_vpn          (miss_vpn),
    .miss_size         (miss_size),
    .miss_access       (miss_access),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready_q),
    .fill_id           (fill_id),
    .fill_frame        (fill_frame),
    .fill_attr         (fill_attr),
    .fill_fault        (fill_fault),
    .slice_fill_valid  (slice_fill_valid),
    .slice_fill_ready  (slice_fill_ready),
    .slice_fill_entry  (slice_fill_entry),
    .slice_fill_frame  (slice_fill_frame),
    .slice_fill_attr   (slice_fill_attr),
    .slice_fill_fault  (slice_fill_fault),
    .slice_wake        (walker_wake),
    .walk_taken        (walk_taken),
    .fill_taken        (fill_taken),
    .fill_dropped      (walker_fill_dropped)
  );

  // ROOT CLOCK GATES
  logic [3:0] gate_wake;
  logic [3:0] gate_wake_early;
  logic [3:0] gate_enable;
  logic [3:0] slice_clk;

  // The gate control registers every enable one cycle ahead of the work. A
  // lookup is seen as it leaves the hash for a slice's queue, where it waits
  // at least one cycle, and then at the queue's head. A fill is seen in the
  // capture stage and an invalidation at its write on the tables.
  assign gate_wake       = tx_head_valid | rx_head_valid | walker_wake | {4{inv_wake}};
  assign gate_wake_early = tx_slice_wake | rx_slice_wake;

  atc_gate_control u_gate_control (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .init_active (init_active),
    .wake        (gate_wake),
    .wake_early  (gate_wake_early),
    .busy        (slice_busy),
    .holdoff     (gate_holdoff),
    .enable      (gate_enable),
    .ticked      (slice_ticked)
  );

  atc_clock_gate u_slice_gate0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[0])
  );

  atc_clock_gate u_slice_gate1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[1])
  );

  atc_clock_gate u_slice_gate2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[2])
  );

  atc_clock_gate u_slice_gate3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[3])
  );

  // CHECK ARMING
  // The checks start once reset has been seen, so that a run from a random
  // start state is not judged before reset acts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      checks_armed <= 1'b1;
    end
  end

  // GATE OPEN FOR EVERY CAPTURE
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n_sync) begin
      for (int slice = 0; slice < 4; slice++) begin
        assert (!lkp_valid[slice] || gate_enable[slice]);
        assert (!slice_fill_valid[slice] || gate_enable[slice]);
        assert (!(inv_valid || scrub_valid) || gate_enable[slice]);
      end
    end
  end

  // STALL COPIES
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n_sync) begin
      assert (table_busy_tx == (table_ep_write || table_rgn_write || table_ep_read || table_rgn_read));
      assert (table_busy_rx == (table_ep_write || table_rgn_write));
    end
  end

  // SLICES
  // A hardened block takes no parameter override, so every slice keeps its
  // own default MISSQ_DEPTH and the parameter of this module must match it.
  logic [3:0]       slice_tx_valid;
  logic [3:0]       slice_tx_ready;
  logic [3:0][15:0] slice_tx_tag;
  logic [3:0][39:0] slice_tx_frame;
  logic [3:0][15:0] slice_tx_attr;
  logic [3:0][7:0]  slice_tx_fault;
  logic [3:0]       slice_tx_epoch;
  logic [3:0]       slice_rx_valid;
  logic [3:0]       slice_rx_ready;
  logic [3:0][15:0] slice_rx_tag;
  logic [3:0][39:0] slice_rx_frame;
  logic [3:0][15:0] slice_rx_attr;
  logic [3:0][7:0]  slice_rx_fault;
  logic [3:0]       slice_rx_epoch;

  // The slice chains meet the scan ports through registers at the spine,
  // because the ports' budget counts from the top's registers and the slice's
  // chain ends lie one partition latency later. The registers join no chain.
  logic [3:0][3:0] slice_scan_in;
  logic [3:0][3:0] slice_scan_out;
  logic [3:0][3:0] slice_scan_out_q;

  always_ff @(posedge clk) begin
    slice_scan_in    <= scan_in[20:5];
    slice_scan_out_q <= slice_scan_out;
  end

  assign scan_out[20:5] = slice_scan_out_q;

  atc_slice u_slice0 (
    .clk          (slice_clk[0]),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0]),
    .lkp_valid    (lkp_valid[0]),
    .lkp_ready    (lkp_ready[0]),
    .lkp_port     (lkp_port[0]),
    .lkp_tag      (lkp_tag[0]),
    .lkp_access   (lkp_access[0]),
    .lkp_region   (lkp_region[0]),
    .lkp_gen      (lkp_gen[0]),
    .lkp_size     (lkp_size[0]),
    .lkp_page     (lkp_page[0]),
    .lkp_set      (lkp_set[0]),
    .lkp_iova_low (lkp_iova_low[0]),
    .lkp_epoch    (lkp_epoch[0]),
    .tx_rsp_valid (slice_tx_valid[0]),
    .tx_rsp_ready (slice_tx_ready[0]),
    .tx_rsp_tag   (slice_tx_tag[0]),
    .tx_rsp_frame (slice_tx_frame[0]),
    .tx_rsp_attr  (slice_tx_attr[0]),
    .tx_rsp_fault (slice_tx_fault[0]),
    .tx_rsp_epoch (slice_tx_epoch[0]),
    .rx_rsp_valid (slice_rx_valid[0]),
    .rx_rsp_ready (slice_rx_ready[0]),
    .rx_rsp_tag   (slice_rx_tag[0]),
    .rx_rsp_frame (slice_rx_frame[0]),
    .rx_rsp_attr  (slice_rx_attr[0]),
    .rx_rsp_fault (slice_rx_fault[0]),
    .rx_rsp_epoch (slice_rx_epoch[0]),
    .miss_valid   (slice_miss_valid[0]),
    .miss_ready   (slice_miss_ready[0]),
    .miss_entry   (slice_miss_entry[0]),
    .miss_region  (slice_miss_region[0]),
    .miss_vpn     (slice_miss_vpn[0]),
    .miss_size    (slice_miss_size[0]),
    .miss_access  (slice_miss_access[0]),
    .fill_valid   (slice_fill_valid[0]),
    .fill_ready   (slice_fill_ready[0]),
    .fill_entry   (slice_fill_entry),
    .fill_frame   (slice_fill_frame),
    .fill_attr    (slice_fill_attr),
    .fill_fault   (slice_fill_fault),
    .fill_dropped (slice_fill_dropped[0]),
    .inv_valid    (inv_valid),
    .inv_region   (inv_region),
    .scrub_valid  (scrub_valid),
    .scrub_region (scrub_region),
    .scrub_done   (slice_scrub_done[0]),
    .busy         (slice_busy[0])
  );

  atc_slice u_slice1 (
    .clk          (slice_clk[1]),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1]),
    .lkp_valid    (lkp_valid[1]),
    .lkp_ready    (lkp_ready[1]),
    .lkp_port     (lkp_port[1]),
    .lkp_tag      (lkp_tag[1]),
    .lkp_access   (lkp_access[1]),
    .lkp_region   (lkp_region[1]),
    .lkp_gen      (lkp_gen[1]),
    .lkp_size     (lkp_size[1]),
    .lkp_page     (lkp_page[1]),
    .lkp_set      (lkp_set[1]),
    .lkp_iova_low (lkp_iova_low[1]),
    .lkp_epoch    (lkp_epoch[1]),
    .tx_rsp_valid (slice_tx_valid[1]),
    .tx_rsp_ready (slice_tx_ready[1]),
    .tx_rsp_tag   (slice_tx_tag[1]),
    .tx_rsp_frame (slice_tx_frame[1]),
    .tx_rsp_attr  (slice_tx_attr[1]),
    .tx_rsp_fault (slice_tx_fault[1]),
    .tx_rsp_epoch (slice_tx_epoch[1]),
    .rx_rsp_valid (slice_rx_valid[1]),
    .rx_rsp_ready (slice_rx_ready[1]),
    .rx_rsp_tag   (slice_rx_tag[1]),
    .rx_rsp_frame (slice_rx_frame[1]),
    .rx_rsp_attr  (slice_rx_attr[1]),
    .rx_rsp_fault (slice_rx_fault[1]),
    .rx_rsp_epoch (slice_rx_epoch[1]),
    .miss_valid   (slice_miss_valid[1]),
    .miss_ready   (slice_miss_ready[1]),
    .miss_entry   (slice_miss_entry[1]),
    .miss_region  (slice_miss_region[1]),
    .miss_vpn     (slice_miss_vpn[1]),
    .miss_size    (slice_miss_size[1]),
    .miss_access  (slice_miss_access[1]),
    .fill_valid   (slice_fill_valid[1]),
    .fill_ready   (slice_fill_ready[1]),
    .fill_entry   (slice_fill_entry),
    .fill_frame   (slice_fill_frame),
    .fill_attr    (slice_fill_attr),
    .fill_fault   (slice_fill_fault),
    .fill_dropped (slice_fill_dropped[1]),
    .inv_valid    (inv_valid),
    .inv_region   (inv_region),
    .scrub_valid  (scrub_valid),
    .scrub_region (scrub_region),
    .scrub_done   (slice_scrub_done[1]),
    .busy         (slice_busy[1])
  );

  atc_slice u_slice2 (
    .clk          (slice_clk[2]),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2]),
    .lkp_valid    (lkp_valid[2]),
    .lkp_ready    (lkp_ready[2]),
    .lkp_port     (lkp_port[2]),
    .lkp_tag      (lkp_tag[2]),
    .lkp_access   (lkp_access[2]),
    .lkp_region   (lkp_region[2]),
    .lkp_gen      (lkp_gen[2]),
    .lkp_size     (lkp_size[2]),
    .lkp_page     (lkp_page[2]),
    .lkp_set      (lkp_set[2]),
    .lkp_iova_low (lkp_iova_low[2]),
    .lkp_epoch    (lkp_epoch[2]),
    .tx_rsp_valid (slice_tx_valid[2]),
    .tx_rsp_ready (slice_tx_ready[2]),
    .tx_rsp_tag   (slice_tx_tag[2]),
    .tx_rsp_frame (slice_tx_frame[2]),
    .tx_rsp_attr  (slice_tx_attr[2]),
    .tx_rsp_fault (slice_tx_fault[2]),
    .tx_rsp_epoch (slice_tx_epoch[2]),
    .rx_rsp_valid (slice_rx_valid[2]),
    .rx_rsp_ready (slice_rx_ready[2]),
    .rx_rsp_tag   (slice_rx_tag[2]),
    .rx_rsp_frame (slice_rx_frame[2]),
    .rx_rsp_attr  (slice_rx_attr[2]),
    .rx_rsp_fault (slice_rx_fault[2]),
    .rx_rsp_epoch (slice_rx_epoch[2]),
    .miss_valid   (slice_miss_valid[2]),
    .miss_ready   (slice_miss_ready[2]),
    .miss_entry   (slice_miss_entry[2]),
    .miss_region  (slice_miss_region[2]),
    .miss_vpn     (slice_miss_vpn[2]),
    .miss_size    (slice_miss_size[2]),
    .miss_access  (slice_miss_access[2]),
    .fill_valid   (slice_fill_valid[2]),
    .fill_ready   (slice_fill_ready[2]),
    .fill_entry   (slice_fill_entry),
    .fill_frame   (slice_fill_frame),
    .fill_attr    (slice_fill_attr),
    .fill_fault   (slice_fill_fault),
    .fill_dropped (slice_fill_dropped[2]),
    .inv_valid    (inv_valid),
    .inv_region   (inv_region),
    .scrub_valid  (scrub_valid),
    .scrub_region (scrub_region),
    .scrub_done   (slice_scrub_done[2]),
    .busy         (slice_busy[2])
  );

  atc_slice u_slice3 (
    .clk          (slice_clk[3]),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3]),
    .lkp_valid    (lkp_valid[3]),
    .lkp_ready    (lkp_ready[3]),
    .lkp_port     (lkp_port[3]),
    .lkp_tag      (lkp_tag[3]),
    .lkp_access   (lkp_access[3]),
    .lkp_region   (lkp_region[3]),
    .lkp_gen      (lkp_gen[3]),
    .lkp_size     (lkp_size[3]),
    .lkp_page     (lkp_page[3]),
    .lkp_set      (lkp_set[3]),
    .lkp_iova_low (lkp_iova_low[3]),
    .lkp_epoch    (lkp_epoch[3]),
    .tx_rsp_valid (slice_tx_valid[3]),
    .tx_rsp_ready (slice_tx_ready[3]),
    .tx_rsp_tag   (slice_tx_tag[3]),
    .tx_rsp_frame (slice_tx_frame[3]),
    .tx_rsp_attr  (slice_tx_attr[3]),
    .tx_rsp_fault (slice_tx_fault[3]),
    .tx_rsp_epoch (slice_tx_epoch[3]),
    .rx_rsp_valid (slice_rx_valid[3]),
    .rx_rsp_ready (slice_rx_ready[3]),
    .rx_rsp_tag   (slice_rx_tag[3]),
    .rx_rsp_frame (slice_rx_frame[3]),
    .rx_rsp_attr  (slice_rx_attr[3]),
    .rx_rsp_fault (slice_rx_fault[3]),
    .rx_rsp_epoch (slice_rx_epoch[3]),
    .miss_valid   (slice_miss_valid[3]),
    .miss_ready   (slice_miss_ready[3]),
    .miss_entry   (slice_miss_entry[3]),
    .miss_region  (slice_miss_region[3]),
    .miss_vpn     (slice_miss_vpn[3]),
    .miss_size    (slice_miss_size[3]),
    .miss_access  (slice_miss_access[3]),
    .fill_valid   (slice_fill_valid[3]),
    .fill_ready   (slice_fill_ready[3]),
    .fill_entry   (slice_fill_entry),
    .fill_frame   (slice_fill_frame),
    .fill_attr    (slice_fill_attr),
    .fill_fault   (slice_fill_fault),
    .fill_dropped (slice_fill_dropped[3]),
    .inv_valid    (inv_valid),
    .inv_region   (inv_region),
    .scrub_valid  (scrub_valid),
    .scrub_region (scrub_region),
    .scrub_done   (slice_scrub_done[3]),
    .busy         (slice_busy[3])
  );

  // RETURN ARBITERS (E11)
  logic tx_rsp_valid_q;
  logic rx_rsp_valid_q;

  atc_return u_return_tx (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .slice_valid    (slice_tx_valid),
    .slice_tag      (slice_tx_tag),
    .slice_frame    (slice_tx_frame),
    .slice_attr     (slice_tx_attr),
    .slice_fault    (slice_tx_fault),
    .slice_epoch    (slice_tx_epoch),
    .slice_ready    (slice_tx_ready),
    .fault_valid    (tx_fault_valid),
    .fault_head     (tx_fault_head),
    .fault_pop      (tx_fault_pop),
    .rsp_valid      (tx_rsp_valid_q),
    .rsp_tag        (tx_rsp_tag),
    .rsp_frame      (tx_rsp_frame),
    .rsp_attr       (tx_rsp_attr),
    .rsp_fault      (tx_rsp_fault),
    .leave          (tx_leave),
    .leave_epoch    (tx_leave_epoch),
    .sent_fault     (tx_sent_fault)
  );

  atc_return u_return_rx (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .slice_valid    (slice_rx_valid),
    .slice_tag      (slice_rx_tag),
    .slice_frame    (slice_rx_frame),
    .slice_attr     (slice_rx_attr),
    .slice_fault    (slice_rx_fault),
    .slice_epoch    (slice_rx_epoch),
    .slice_ready    (slice_rx_ready),
    .fault_valid    (rx_fault_valid),
    .fault_head     (rx_fault_head),
    .fault_pop      (rx_fault_pop),
    .rsp_valid      (rx_rsp_valid_q),
    .rsp_tag        (rx_rsp_tag),
    .rsp_frame      (rx_rsp_frame),
    .rsp_attr       (rx_rsp_attr),
    .rsp_fault      (rx_rsp_fault),
    .leave          (rx_leave),
    .leave_epoch    (rx_leave_epoch),
    .sent_fault     (rx_sent_fault)
  );

  // DMA WRITE-DATA BUS
  logic         dma_out_valid_q;
  logic         bus_valid;
  logic [511:0] bus_data;
  logic [63:0]  bus_strb;
  logic [11:0]  bus_tag;
  logic         bus_last;

  atc_bus_stage u_bus_stage1 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .in_valid  (dma_in_valid),
    .in_data   (dma_in_data),
    .in_strb   (dma_in_strb),
    .in_tag    (dma_in_tag),
    .in_last   (dma_in_last),
    .out_valid (bus_valid),
    .out_data  (bus_data),
    .out_strb  (bus_strb),
    .out_tag   (bus_tag),
    .out_last  (bus_last)
  );

  atc_bus_stage u_bus_stage2 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .in_valid  (bus_valid),
    .in_data   (bus_data),
    .in_strb   (bus_strb),
    .in_tag    (bus_tag),
    .in_last   (bus_last),
    .out_valid (dma_out_valid_q),
    .out_data  (dma_out_data),
    .out_strb  (dma_out_strb),
    .out_tag   (dma_out_tag),
    .out_last  (dma_out_last)
  );

  // PORT HANDSHAKES
  // Every valid and ready leaves its register through an AND with the
  // synchronized reset, which asserts at once. A synchronous reset alone
  // would leave them high until the next edge.
  assign tx_req_ready  = tx_ready_q && rst_n_sync;
  assign rx_req_ready  = rx_ready_q && rst_n_sync;
  assign tx_rsp_valid  = tx_rsp_valid_q && rst_n_sync;
  assign rx_rsp_valid  = rx_rsp_valid_q && rst_n_sync;
  assign miss_valid    = miss_valid_q && rst_n_sync;
  assign fill_ready    = fill_ready_q && rst_n_sync;
  assign dma_out_valid = dma_out_valid_q && rst_n_sync;
  assign cfg_ack       = cfg_ack_q && cfg_rst_n_sync;

  // SCAN
  // The top's own chains (0 to 3 on clk, 4 on cfg_clk) are stitched after
  // placement. Each slice's four chains pass through the registers above.
  assign scan_out[4:0] = 5'd0;

endmodule
