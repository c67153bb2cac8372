interface atc_bench_if;
  timeunit 1ns;
  timeprecision 1ps;

  logic              clk;
  logic              rst_n;
  logic              cfg_clk;
  logic              cfg_rst_n;
  logic [1:0]        req_valid;
  logic [1:0]        req_ready;
  logic [1:0][7:0]   req_endpoint;
  logic [1:0][47:0]  req_offset;
  logic [1:0][15:0]  req_length;
  logic [1:0][7:0]   req_access;
  logic [1:0][15:0]  req_tag;
  logic [1:0]        rsp_valid;
  logic [1:0][15:0]  rsp_tag;
  logic [1:0][39:0]  rsp_frame;
  logic [1:0][15:0]  rsp_attr;
  logic [1:0][7:0]   rsp_fault;
  logic              miss_valid;
  logic              miss_ready;
  logic [5:0]        miss_id;
  logic [7:0]        miss_region;
  logic [39:0]       miss_vpn;
  logic [1:0]        miss_size;
  logic [7:0]        miss_access;
  logic              fill_valid;
  logic              fill_ready;
  logic [5:0]        fill_id;
  logic [39:0]       fill_frame;
  logic [15:0]       fill_attr;
  logic [7:0]        fill_fault;
  logic              dma_in_valid;
  logic [511:0]      dma_in_data;
  logic [63:0]       dma_in_strb;
  logic [11:0]       dma_in_tag;
  logic              dma_in_last;
  logic              dma_out_valid;
  logic [511:0]      dma_out_data;
  logic [63:0]       dma_out_strb;
  logic [11:0]       dma_out_tag;
  logic              dma_out_last;
  logic              cfg_req;
  logic              cfg_write;
  logic [15:0]       cfg_addr;
  logic [63:0]       cfg_wdata;
  logic              cfg_ack;
  logic [63:0]       cfg_rdata;
  logic              scan_en;
  logic              test_mode;
  logic [20:0]       scan_in;
  logic [20:0]       scan_out;
endinterface

module atc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_GATE_HOLDOFF = 16'h0008;
  localparam logic [15:0] REG_INV_CMD      = 16'h0010;
  localparam logic [15:0] REG_INV_STATUS   = 16'h0018;
  localparam logic [15:0] REG_FILL_DROPPED = 16'h0020;
  localparam logic [15:0] REG_TX_REQUESTS  = 16'h0028;
  localparam logic [15:0] REG_RX_REQUESTS  = 16'h0030;
  localparam logic [15:0] REG_TX_FAULTS    = 16'h0038;
  localparam logic [15:0] REG_RX_FAULTS    = 16'h0040;
  localparam logic [15:0] REG_WALKS        = 16'h0048;
  localparam logic [15:0] REG_FILLS        = 16'h0050;
  localparam logic [15:0] REG_TEST_CTRL    = 16'h0058;
  localparam logic [15:0] REG_ENDPOINT     = 16'h1000;
  localparam logic [15:0] REG_REGION       = 16'h2000;
  localparam logic [63:0] ID_VALUE         = 64'h0000_0000_4154_4301;

  // FAULT CODES
  localparam logic [7:0] FAULT_NONE       = 8'h00;
  localparam logic [7:0] FAULT_ENDPOINT   = 8'h01;
  localparam logic [7:0] FAULT_REGION     = 8'h02;
  localparam logic [7:0] FAULT_PERMISSION = 8'h03;
  localparam logic [7:0] FAULT_BOUNDS     = 8'h04;
  localparam logic [7:0] FAULT_PAGE_CROSS = 8'h05;
  localparam logic [7:0] FAULT_PAGE_PERM  = 8'h06;

  // TRAFFIC MODES
  localparam int MODE_OFF    = 0;
  localparam int MODE_HOT    = 1;   // prefilled pages
  localparam int MODE_MIX    = 2;   // one request in ten to a page never seen
  localparam int MODE_FRESH  = 3;
  localparam int MODE_SLICE  = 4;   // prefilled pages of the slices in slice_mask
  localparam int MODE_RANDOM = 5;

  // PAGE CLASSES BY HASH INDEX
  localparam int INDEX_ANY   = 0;
  localparam int INDEX_HOT   = 1;   // index bit 9 clear
  localparam int INDEX_COLD  = 2;   // index bit 9 set
  localparam int INDEX_EXACT = 3;

  localparam int TABLE_ENDPOINT = 0;
  localparam int TABLE_REGION   = 1;
  localparam int TABLE_MAP      = 2;

  localparam longint       FOREVER          = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int           INIT_CYCLES      = 256;
  localparam int           INIT_LIMIT       = INIT_CYCLES + 48;
  localparam int           HIT_LATENCY_LIMIT = 12;
  localparam int           FAULT_LATENCY    = 7;
  localparam int           WALK_ENTRIES     = 16;   // MISSQ_DEPTH in force
  localparam int           INIT_EDGES       = 2 + 2 + INIT_CYCLES;   // synchronizer, top and slice reset registers, init
  localparam real          CFG_PERIOD_NS    = 5.0;
  localparam logic [127:0] GENERATION_FIELD = {12'h000, 16'hFFFF, 100'd0};

  // REGIONS AND ENDPOINTS OF THE FIXED SET-UP
  localparam logic [7:0] REGION_A    = 8'h5A;   // 4 KiB pages
  localparam logic [7:0] REGION_B    = 8'hA7;   // 4 KiB pages
  localparam logic [7:0] REGION_C    = 8'hC3;   // 64 KiB pages
  localparam logic [7:0] REGION_D    = 8'h3C;   // 2 MiB pages
  localparam logic [7:0] REGION_E    = 8'h81;   // 1 GiB pages
  localparam logic [7:0] REGION_F    = 8'hEE;   // 4 KiB pages ending at the top of the IOVA space
  localparam logic [7:0] REGION_NONE = 8'h33;   // never written
  localparam logic [7:0] REGION_SWEEP = 8'h96;  // its neighbours one bit away, and those of its complement
  localparam logic [7:0] EP_A0       = 8'h17;
  localparam logic [7:0] EP_A1       = 8'hE8;
  localparam logic [7:0] EP_B0       = 8'h2C;
  localparam logic [7:0] EP_B1       = 8'h96;
  localparam logic [7:0] EP_C        = 8'h40;
  localparam logic [7:0] EP_D        = 8'h02;
  localparam logic [7:0] EP_E        = 8'hFF;
  localparam logic [7:0] EP_F        = 8'h58;
  localparam logic [7:0] EP_READ     = 8'h71;   // region A, read permission only
  localparam logic [7:0] EP_HIGH     = 8'hB5;   // region A, base at the top of the offset space
  localparam logic [7:0] EP_NOREGION = 8'h0D;
  localparam logic [7:0] EP_UNSET    = 8'hC8;
  localparam logic [7:0] EP_SPARE    = 8'h99;   // used only by the register reset sweeps
  localparam logic [7:0] EP_SWEEP    = 8'hD0;   // D0 to D7, one per neighbour region

  // TYPES
  typedef struct packed {
    logic [7:0]  endpoint;
    logic [47:0] offset;
    logic [15:0] length;
    logic [7:0]  access;
  } request_t;

  typedef struct packed {
    logic [39:0] frame;
    logic [15:0] attr;
    logic [7:0]  fault;
  } answer_t;

  typedef struct packed {
    logic [7:0]  region;
    logic [1:0]  size;
    logic [39:0] vpn;
  } page_key_t;

  typedef struct {
    answer_t   answer;
    bit        walks;
    page_key_t key;
  } outcome_t;

  typedef struct {
    logic [127:0] value;
    longint       from_cycle;
    longint       until_cycle;
  } record_t;

  typedef struct {
    longint start_cycle;
    longint end_cycle;
  } span_t;

  typedef struct {
    request_t request;
    longint   accepted;
    bit       probe;
  } pending_t;

  typedef struct {
    request_t request;
    bit       probe;
  } scripted_t;

  typedef struct {
    int         port;
    longint     accepted;
    longint     answered;
    int         latency;
    logic [7:0] fault;
    bit         probe;
  } answered_t;

  typedef struct {
    logic [5:0] id;
    page_key_t  key;
    answer_t    answer;
    longint     accepted;
    longint     due;
    longint     origin;
    bit         spurious;
  } walk_t;

  typedef struct {
    logic [7:0]  endpoint;
    logic [39:0] page;
  } target_t;


  localparam logic [51:0] REGION_A_BASE   = 52'h8_9ABC_DE12_3000;
  localparam logic [47:0] REGION_A_LENGTH = 48'h4000_0000_0000;
  localparam logic [51:0] REGION_B_BASE   = 52'h0_0000_1234_5000;
  localparam logic [47:0] REGION_B_LENGTH = 48'h0100_0000_0000;

  atc_bench_if bus ();

  typedef class Bench;
  Bench bench;

  // CLOCKS
  real clock_period_ns;
  real clock_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) clock_period_ns = 0.909;
    clock_high_ns = $floor(clock_period_ns * 500.0) / 1000.0;
    bus.clk = 1'b0;
    forever begin
      #(clock_period_ns - clock_high_ns);
      bus.clk = 1'b1;
      #(clock_high_ns);
      bus.clk = 1'b0;
    end
  end

  // cfg_clk starts at an odd offset so that its edges drift against clk
  initial begin
    bus.cfg_clk = 1'b0;
    #(1.237);
    forever begin
      bus.cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      bus.cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // DESIGN
  logic [1:0]        port_req_ready;
  logic [1:0]        port_rsp_valid;
  logic [1:0][15:0]  port_rsp_tag;
  logic [1:0][39:0]  port_rsp_frame;
  logic [1:0][15:0]  port_rsp_attr;
  logic [1:0][7:0]   port_rsp_fault;
  logic              port_miss_valid;
  logic [5:0]        port_miss_id;
  logic [7:0]        port_miss_region;
  logic [39:0]       port_miss_vpn;
  logic [1:0]        port_miss_size;
  logic [7:0]        port_miss_access;
  logic              port_fill_ready;
  logic              port_dma_out_valid;
  logic [511:0]      port_dma_out_data;
  logic [63:0]       port_dma_out_strb;
  logic [11:0]       port_dma_out_tag;
  logic              port_dma_out_last;
  logic              port_cfg_ack;
  logic [63:0]       port_cfg_rdata;
  logic [20:0]       port_scan_out;

  atc_top dut (
    .clk             (bus.clk),
    .rst_n           (bus.rst_n),
    .cfg_clk         (bus.cfg_clk),
    .cfg_rst_n       (bus.cfg_rst_n),
    .tx_req_valid    (bus.req_valid[0]),
    .tx_req_ready    (port_req_ready[0]),
    .tx_req_endpoint (bus.req_endpoint[0]),
    .tx_req_offset   (bus.req_offset[0]),
    .tx_req_length   (bus.req_length[0]),
    .tx_req_access   (bus.req_access[0]),
    .tx_req_tag      (bus.req_tag[0]),
    .rx_req_valid    (bus.req_valid[1]),
    .rx_req_ready    (port_req_ready[1]),
    .rx_req_endpoint (bus.req_endpoint[1]),
    .rx_req_offset   (bus.req_offset[1]),
    .rx_req_length   (bus.req_length[1]),
    .rx_req_access   (bus.req_access[1]),
    .rx_req_tag      (bus.req_tag[1]),
    .tx_rsp_valid    (port_rsp_valid[0]),
    .tx_rsp_tag      (port_rsp_tag[0]),
    .tx_rsp_frame    (port_rsp_frame[0]),
    .tx_rsp_attr     (port_rsp_attr[0]),
    .tx_rsp_fault    (port_rsp_fault[0]),
    .rx_rsp_valid    (port_rsp_valid[1]),
    .rx_rsp_tag      (port_rsp_tag[1]),
    .rx_rsp_frame    (port_rsp_frame[1]),
    .rx_rsp_attr     (port_rsp_attr[1]),
    .rx_rsp_fault    (port_rsp_fault[1]),
    .miss_valid      (port_miss_valid),
    .miss_ready      (bus.miss_ready),
    .miss_id         (port_miss_id),
    .miss_region     (port_miss_region),
    .miss_vpn        (port_miss_vpn),
    .miss_size       (port_miss_size),
    .miss_access     (port_miss_access),
    .fill_valid      (bus.fill_valid),
    .fill_ready      (port_fill_ready),
    .fill_id         (bus.fill_id),
    .fill_frame      (bus.fill_frame),
    .fill_attr       (bus.fill_attr),
    .fill_fault      (bus.fill_fault),
    .dma_in_valid    (bus.dma_in_valid),
    .dma_in_data     (bus.dma_in_data),
    .dma_in_strb     (bus.dma_in_strb),
    .dma_in_tag      (bus.dma_in_tag),
    .dma_in_last     (bus.dma_in_last),
    .dma_out_valid   (port_dma_out_valid),
    .dma_out_data    (port_dma_out_data),
    .dma_out_strb    (port_dma_out_strb),
    .dma_out_tag     (port_dma_out_tag),
    .dma_out_last    (port_dma_out_last),
    .cfg_req         (bus.cfg_req),
    .cfg_write       (bus.cfg_write),
    .cfg_addr        (bus.cfg_addr),
    .cfg_wdata       (bus.cfg_wdata),
    .cfg_ack         (port_cfg_ack),
    .cfg_rdata       (port_cfg_rdata),
    .scan_en         (bus.scan_en),
    .test_mode       (bus.test_mode),
    .scan_in         (bus.scan_in),
    .scan_out        (port_scan_out)
  );

  // SLICE CLOCK EDGES
  // Read at the slices' clock pins of the RTL only, because the gate-level
  // runs build from a flattened netlist without those scopes.
  longint slice_clock_edges [4];
`ifdef ATC_SLICE_CLOCK_PROBE
  always @(posedge dut.u_slice0.clk) slice_clock_edges[0]++;
  always @(posedge dut.u_slice1.clk) slice_clock_edges[1]++;
  always @(posedge dut.u_slice2.clk) slice_clock_edges[2]++;
  always @(posedge dut.u_slice3.clk) slice_clock_edges[3]++;
`endif

  // DESIGN OUTPUTS
  // The outputs reach the interface through copies made a quarter period after each
  // rising edge. Driven straight into the interface, Verilator 5.046 re-triggers on
  // every evaluation of the design's output logic and never settles.
  always @(posedge bus.clk) begin
    #(clock_high_ns / 2.0);
    bus.req_ready = port_req_ready;
    bus.rsp_valid = port_rsp_valid;
    bus.rsp_tag = port_rsp_tag;
    bus.rsp_frame = port_rsp_frame;
    bus.rsp_attr = port_rsp_attr;
    bus.rsp_fault = port_rsp_fault;
    bus.miss_valid = port_miss_valid;
    bus.miss_id = port_miss_id;
    bus.miss_region = port_miss_region;
    bus.miss_vpn = port_miss_vpn;
    bus.miss_size = port_miss_size;
    bus.miss_access = port_miss_access;
    bus.fill_ready = port_fill_ready;
    bus.dma_out_valid = port_dma_out_valid;
    bus.dma_out_data = port_dma_out_data;
    bus.dma_out_strb = port_dma_out_strb;
    bus.dma_out_tag = port_dma_out_tag;
    bus.dma_out_last = port_dma_out_last;
  end

  always @(posedge bus.cfg_clk) begin
    #(CFG_PERIOD_NS / 4.0);
    bus.cfg_ack = port_cfg_ack;
    bus.cfg_rdata = port_cfg_rdata;
  end

  always @(negedge bus.cfg_clk) begin
    if (!bus.cfg_rst_n && port_cfg_ack) bench.fail("cfg_ack high during cfg_rst_n");
  end

  // RESET GATING
  // The readies, the valids and cfg_ack fall as soon as their reset is asserted.
  always @(negedge bus.rst_n) begin
    #0.05;
    if (!bus.rst_n && (port_req_ready != 2'b00 || port_fill_ready || port_rsp_valid != 2'b00 || port_miss_valid || port_dma_out_valid))
      bench.fail("a ready or valid output still high just after rst_n was asserted");
  end

  always @(negedge bus.cfg_rst_n) begin
    #0.05;
    if (!bus.cfg_rst_n && port_cfg_ack) bench.fail("cfg_ack still high just after cfg_rst_n was asserted");
  end

  // Handshakes are judged at the falling edge, which holds only while every output
  // comes straight from a register, as the interface states.
  always @(negedge bus.clk) begin
    #((clock_period_ns - clock_high_ns) / 2.0);
    // a sample in the very step that rst_n falls is left to the check above
    if (!bus.rst_n && $realtime - bench.clk_reset_time > 0.05
        && (port_req_ready != 2'b00 || port_fill_ready || port_rsp_valid != 2'b00 || port_miss_valid || port_dma_out_valid))
      bench.fail("a ready or valid output high during rst_n");
    if (bus.rst_n && (port_req_ready !== bus.req_ready || port_fill_ready !== bus.fill_ready || port_miss_valid !== bus.miss_valid
        || port_rsp_valid !== bus.rsp_valid || port_rsp_tag !== bus.rsp_tag || port_dma_out_valid !== bus.dma_out_valid)
        && bench.rst_at_edge == 1'b0)
      bench.fail("a design output changed between clock edges, so it is not a register output");
  end


  // TESTBENCH
  // All bench state lives in the class and every design signal is reached through the
  // virtual interface, because Verilator 5.046 misorders module variables that class
  // methods write.
  class Bench;
    virtual atc_bench_if bus;

    function new(virtual atc_bench_if bus_handle);
      bus = bus_handle;
    endfunction

    // RUN STATE
    string  test_name;
    bit     trace_on;
    longint cycle;
    longint cycle_limit;
    longint last_progress;
    int     error_count;
    string  first_error;
    bit     print_cycles;

    // SHADOW TABLES AND THE WALKER'S PAGE TABLE
    logic [63:0]  ep_now [256];
    logic [127:0] rg_now [256];
    int           map_version [256];
    record_t      ep_history [256][$];
    record_t      rg_history [256][$];
    record_t      map_history [256][$];
    record_t      work_history [$];
    span_t        generation_changes [256][$];
    bit           cached_key [longint];
    answer_t      page_override [longint];
    bit           used_page [longint];
    logic [63:0]  staged_lo;
    bit           test_ctrl_generation;
    logic [7:0]   gate_holdoff;
    logic [63:0]  walker_salt;
    int           map_fault_percent;
    bit           map_random_permissions;
    bit           map_unaligned_frames;

    // COUNTS SINCE THE LAST RST_N
    longint accepted_count [2];
    longint response_count [2];
    longint fault_count [2];
    longint walks_taken;
    longint fills_taken;
    longint fills_dropped_expected;
    int     invalidations_acked;

    // ENGINES
    int          traffic_mode [2];
    int          issue_period [2];
    int          credits [2];
    scripted_t   script [2][$];
    scripted_t   timed [2][$];       // requests held back until their cycle
    longint      timed_at [2][$];
    bit          holding [2];
    request_t    held_request [2];
    logic [15:0] held_tag [2];
    bit          held_probe [2];
    pending_t    pending [longint];
    int          pending_count [2];
    int          slice_mask;
    int          hot_length_max;
    target_t     hot_pages [$];
    target_t     hot_by_slice [4][$];
    logic [7:0]  hot_endpoints [$];
    logic [7:0]  fresh_endpoints [$];
    int          fresh_index_mode;
    longint      fresh_issued;
    logic [7:0]  random_endpoints [$];
    logic [39:0] recent_pages [256][$];

    // RESPONSE LOG
    bit        log_on;
    int        held_probes;
    int        held_longer;
    bit        gaps_seen [int];
    answered_t answer_log [$];
    longint    fill_taken_cycle;
    longint    cfg_begin_cycle;
    longint    cfg_end_cycle;

    // FIGURES
    int     max_hit_latency;
    int     max_fault_latency;
    bit     window_open;
    longint window_responses;

    // WALKER
    walk_t  walks [$];
    walk_t  spurious_fills [$];
    bit     fill_presenting;
    walk_t  fill_current;
    bit     walker_hold;
    bit     fill_release [64];   // by miss_id, filled even while walker_hold is set
    bit     fill_newest_first;
    longint walker_hold_until;
    bit     walker_stop_walks;
    bit     walks_after_next_fill;  // take walks again from the edge after the next fill handshake
    longint walk_taken_cycle;
    int     miss_ready_percent;
    int     walk_delay_min;
    int     walk_delay_max;

    // DMA BUS
    int           dma_period;
    bit           dma_junk;
    bit           dma_sent_valid [3];
    logic [588:0] dma_sent_beat [3];
    logic [588:0] dma_last_beat;
    bit           dma_last_known;

    // RESETS
    bit     rst_at_edge;        // rst_n low at the last clk edge
    bit     prev_rst_at_edge;
    longint release_cycle;
    bit     init_open [3];
    bit     clk_ready;          // init has ended since the last rst_n
    int     init_edges;
    longint init_delay;         // rst_n release to tx_req_ready, last reset
    real    clk_reset_time;
    bit     cfg_rst_at_edge;
    int     cfg_reset_edges;

    // REGISTER PORT
    int     cfg_acks_seen;
    int     cfg_acks_used;
    bit     cfg_keep;
    bit     wrap_seen;
    bit     side_done;

    // CLOCKS
    real period_ns;
    real clk_high_ns;

    // REGISTER PORT SERVER
    bit          command_write;
    logic [15:0] command_address;
    logic [63:0] command_data;
    bit          command_keep;
    int          command_number;
    int          command_done;
    logic [63:0] result_data;
    bit          result_acked;
    logic [63:0] side_data;
    bit          side_acked;
    logic [7:0]  random_regions [$];

    request_t    generated;

    // PROCESSES
    task edge_process();
      forever begin
        @(posedge bus.clk);
        rst_at_edge = !bus.rst_n;
      end
    endtask

    task cfg_edge_process();
      forever begin
        @(posedge bus.cfg_clk);
        cfg_rst_at_edge = !bus.cfg_rst_n;
        cfg_reset_edges = bus.cfg_rst_n ? 0 : cfg_reset_edges + 1;
      end
    endtask

    task step_process();
      forever begin
        @(negedge bus.clk);
        clock_step();
      end
    endtask

    task cfg_monitor_process();
      forever begin
        @(negedge bus.cfg_clk);
        if (bus.cfg_ack && bus.cfg_rst_n) cfg_acks_seen++;
        if (bus.cfg_ack && cfg_rst_at_edge && cfg_reset_edges >= 2) fail("cfg_ack during cfg_rst_n");
        // an access done just before rst_n may be acknowledged up to two cfg_clk cycles and one clk cycle after its fall
        if (bus.cfg_ack && !clk_ready && $realtime - clk_reset_time > 2.0 * CFG_PERIOD_NS + 5.0) fail("cfg_ack during rst_n or init");
      end
    endtask

    // Every access runs in this one process. The request stays up in the acknowledge
    // cycle, as an engine that samples cfg_ack on the edge would leave it, and with
    // command_keep the next access follows from the next cycle.
    task cfg_server_process();
      int waited;
      forever begin
        wait (command_number != command_done);
        result_acked = 1'b0;
        result_data = '0;
        @(negedge bus.cfg_clk);
        if (!bus.cfg_rst_n) begin
          bus.cfg_req = 1'b0;
          command_done = command_number;
          continue;
        end
        bus.cfg_req = 1'b1;
        bus.cfg_write = command_write;
        bus.cfg_addr = command_address;
        bus.cfg_wdata = command_data;
        access_begin(command_write, command_address, command_data);
        waited = 0;
        forever begin
          @(negedge bus.cfg_clk);
          if (!bus.cfg_rst_n) break;
          waited++;
          if (bus.cfg_ack) break;
          if (waited > 8000) break;
        end
        if (!bus.cfg_rst_n) begin
          bus.cfg_req = 1'b0;
          cfg_junk();
          access_cut(command_write, command_address, command_data);
        end else if (!bus.cfg_ack) begin
          bus.cfg_req = 1'b0;
          abort_run($sformatf("register access to %h not acknowledged in 8000 cfg_clk cycles", command_address));
        end else begin
          if (waited < 3) fail($sformatf("register access to %h acknowledged %0d cycles after its request", command_address, waited));
          result_data = bus.cfg_rdata;
          result_acked = 1'b1;
          cfg_acks_used++;
          access_end(command_write, command_address, command_data, result_data);
          if (!command_keep) begin
            @(negedge bus.cfg_clk);
            bus.cfg_req = 1'b0;
            cfg_junk();
          end
        end
          command_done = command_number;
      end
    endtask

    task run();
      logic [63:0] data;
      int          seed;

      cycle = 0;
      cycle_limit = 400000;
      last_progress = 0;
      error_count = 0;
      first_error = "";
      print_cycles = 1'b0;
      trace_on = $test$plusargs("trace");
      if (!$value$plusargs("test=%s", test_name)) test_name = "random";
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

      bus.rst_n = 1'b0;
      bus.cfg_rst_n = 1'b0;
      bus.scan_en = 1'b0;
      bus.test_mode = 1'b0;
      bus.scan_in = '0;
      bus.req_valid = '0;
      bus.miss_ready = 1'b0;
      bus.fill_valid = 1'b0;
      bus.dma_in_valid = 1'b0;
      bus.cfg_req = 1'b0;
      cfg_junk();
      rst_at_edge = 1'b1;
      prev_rst_at_edge = 1'b1;
      release_cycle = 0;
      init_edges = INIT_EDGES;
      init_delay = 0;
      init_open[0] = 1'b0;
      init_open[1] = 1'b0;
      init_open[2] = 1'b0;
      cfg_rst_at_edge = 1'b1;
      cfg_reset_edges = 0;
      cfg_acks_seen = 0;
      cfg_acks_used = 0;
      cfg_keep = 1'b0;
      wrap_seen = 1'b0;
      side_done = 1'b0;

      walker_salt = random64();
      map_fault_percent = 0;
      map_random_permissions = 1'b0;
      map_unaligned_frames = 1'b1;
      staged_lo = '0;
      for (int i = 0; i < 256; i++) begin
        map_version[i] = 0;
        recent_pages[i].delete();
      end
      page_override.delete();
      used_page.delete();
      for (int port = 0; port < 2; port++) begin
        traffic_mode[port] = MODE_OFF;
        issue_period[port] = 1;
        credits[port] = 64;
        script[port].delete();
        timed[port].delete();
        timed_at[port].delete();
        holding[port] = 1'b0;
        held_request[port] = '0;
        held_tag[port] = '0;
        held_probe[port] = 1'b0;
      end
      slice_mask = 15;
      hot_length_max = 256;
      fresh_index_mode = INDEX_ANY;
      fresh_issued = 0;
      max_hit_latency = 0;
      max_fault_latency = 0;
      window_open = 1'b0;
      window_responses = 0;
      spurious_fills.delete();
      log_on = 1'b0;
      answer_log.delete();
      fill_taken_cycle = -1;
      cfg_begin_cycle = -1;
      cfg_end_cycle = -1;
      walker_defaults();
      dma_period = 0;
      dma_junk = 1'b0;
      for (int i = 0; i < 3; i++) begin
        dma_sent_valid[i] = 1'b0;
        dma_sent_beat[i] = '0;
      end
      dma_last_beat = '0;
      clk_reset_state();

      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
      clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
      command_number = 0;
      command_done = 0;
      fork
        edge_process();
        cfg_edge_process();
        step_process();
        cfg_monitor_process();
        cfg_server_process();
      join_none

      // both resets from time zero, cfg_rst_n for 6 cfg_clk cycles
      #(6.0 * CFG_PERIOD_NS + 0.7);
      bus.cfg_rst_n = 1'b1;
      @(posedge bus.clk);
      #(0.3 * period_ns);
      bus.rst_n = 1'b1;
      wait_clk_ready(INIT_LIMIT + 20);
      wait_cycles(4);

      case (test_name)
        "workload":   test_load(1, 1, 4000);
        "quarter":    test_load(4, 4, 4000);
        "idle":       test_idle();
        "hit_stream": test_hit_stream();
        "latency":    test_latency();
        "invalidate": test_invalidate();
        "miss":       test_miss();
        "reset":      test_reset();
        "register":   test_register();
        "random":     test_random();
        "stall":      test_stall();
        "wake":       test_wake();
        default:      abort_run($sformatf("unknown test %s", test_name));
      endcase
    endtask


    // ERRORS AND THE VERDICT
    function void fail(string message);
      error_count++;
      if (error_count == 1) first_error = message;
      if (error_count <= 12) $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
      if (error_count >= 12) begin
        $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
        $finish;
      end
    endfunction

    function void report();
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    endfunction

    function void abort_run(string message);
      fail(message);
      report();
    endfunction

    function string port_name(int port);
      return (port == 0) ? "tx" : "rx";
    endfunction

    function logic [63:0] random64();
      return {$urandom, $urandom};
    endfunction

    // TRANSLATION RULES
    function int page_shift(logic [1:0] size);
      case (size)
        2'd0:    return 12;
        2'd1:    return 16;
        2'd2:    return 21;
        default: return 30;
      endcase
    endfunction

    function logic [9:0] page_index(logic [7:0] region, logic [39:0] page);
      return page[9:0] ^ page[19:10] ^ page[29:20] ^ page[39:30] ^ {region, 2'b00};
    endfunction

    function logic [63:0] mix64(logic [63:0] value);
      logic [63:0] z;
      z = value + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function longint key_index(page_key_t key);
      return longint'({14'd0, key});
    endfunction

    function answer_t walker_entry(page_key_t key, int version);
      answer_t     answer;
      logic [63:0] hash;
      logic [63:0] frame_hash;
      logic [3:0]  permissions;
      int          shift;
      if (page_override.exists(key_index(key))) return page_override[key_index(key)];
      hash = mix64(mix64({14'd0, key}) ^ 64'(version) ^ walker_salt);
      frame_hash = mix64(hash);
      answer = '0;
      if (int'(hash[63:48] % 16'd100) < map_fault_percent) begin
        answer.fault = (hash[47:40] < 8'h10) ? hash[47:40] + 8'h10 : hash[47:40];
        return answer;
      end
      if (map_random_permissions) permissions = {hash[17], hash[16], hash[15:12] > 4'd3, hash[11:8] != 4'd0};
      else permissions = 4'hF;
      answer.attr = {hash[31:20], permissions};
      answer.frame = frame_hash[39:0];
      shift = page_shift(key.size);
      if (!map_unaligned_frames) answer.frame = answer.frame & ~((40'd1 << (shift - 12)) - 40'd1);
      return answer;
    endfunction

    function outcome_t translate(request_t request, logic [63:0] endpoint_entry,
                                 logic [127:0] region_entry, int version);
      outcome_t    outcome;
      logic [49:0] region_offset;
      logic [49:0] region_end;
      logic [52:0] iova;
      logic [52:0] iova_last;
      logic [39:0] low_mask;
      answer_t     walker;
      int          shift;

      outcome.answer = '0;
      outcome.walks = 1'b0;
      outcome.key = '0;
      if (!endpoint_entry[63]) begin
        outcome.answer.fault = FAULT_ENDPOINT;
        return outcome;
      end
      if (!region_entry[127]) begin
        outcome.answer.fault = FAULT_REGION;
        return outcome;
      end
      if ((request.access[3:0] & ~endpoint_entry[59:56]) != 4'd0) begin
        outcome.answer.fault = FAULT_PERMISSION;
        return outcome;
      end

      region_offset = {2'b00, endpoint_entry[47:12], 12'h000} + {2'b00, request.offset};
      region_end = region_offset + 50'(request.length);
      iova = {1'b0, region_entry[51:12], 12'h000} + {5'd0, region_offset[47:0]};
      if (request.length == 16'd0 || region_offset[48] || region_end > {2'b00, region_entry[99:52]} || iova[52]) begin
        outcome.answer.fault = FAULT_BOUNDS;
        return outcome;
      end

      shift = page_shift(region_entry[117:116]);
      iova_last = iova + 53'(request.length) - 53'd1;
      if ((iova >> shift) != (iova_last >> shift)) begin
        outcome.answer.fault = FAULT_PAGE_CROSS;
        return outcome;
      end

      outcome.walks = 1'b1;
      outcome.key.region = endpoint_entry[55:48];
      outcome.key.size = region_entry[117:116];
      outcome.key.vpn = 40'((iova[51:0] >> shift) << (shift - 12));
      walker = walker_entry(outcome.key, version);
      if (walker.fault != 8'd0) begin
        outcome.answer.fault = walker.fault;
        return outcome;
      end
      if ((request.access[3:0] & ~walker.attr[3:0]) != 4'd0) begin
        outcome.answer.fault = FAULT_PAGE_PERM;
        return outcome;
      end
      low_mask = (40'd1 << (shift - 12)) - 40'd1;
      outcome.answer.frame = (walker.frame & ~low_mask) | (iova[51:12] & low_mask);
      outcome.answer.attr = walker.attr;
      return outcome;
    endfunction

    // TABLE HISTORY
    // Every entry keeps the values that a request may still meet: a write's new value
    // from the cycle its access starts, the old one until the cycle its acknowledge is seen.
    // Each table keeps its own one-level array of queues: Verilator 5.046 keeps only
    // one element in a queue of a two-level array that is a class member.
    function void history_load(int table_id, int index);
      case (table_id)
        TABLE_ENDPOINT: work_history = ep_history[index];
        TABLE_REGION:   work_history = rg_history[index];
        default:        work_history = map_history[index];
      endcase
    endfunction

    function void history_store(int table_id, int index);
      case (table_id)
        TABLE_ENDPOINT: ep_history[index] = work_history;
        TABLE_REGION:   rg_history[index] = work_history;
        default:        map_history[index] = work_history;
      endcase
    endfunction

    function void history_reset(int table_id, int index, logic [127:0] value);
      work_history.delete();
      work_history.push_back('{value, 0, FOREVER});
      history_store(table_id, index);
    endfunction

    function void history_begin(int table_id, int index, logic [127:0] value);
      history_load(table_id, index);
      work_history.push_back('{value, cycle, FOREVER});
      history_store(table_id, index);
    endfunction

    function void history_commit(int table_id, int index, logic [127:0] value);
      int last;
      history_load(table_id, index);
      last = work_history.size() - 1;
      if (work_history[last].value != value) begin
        work_history.push_back('{value, cycle, FOREVER});
        last = last + 1;
      end
      for (int i = 0; i < last; i++) begin
        if (work_history[i].until_cycle == FOREVER) work_history[i].until_cycle = cycle;
      end
      history_store(table_id, index);
    endfunction

    function bit answer_allowed(request_t request, longint accepted, answer_t got, output answer_t example);
      logic [7:0]   region;
      logic [63:0]  endpoint_entry;
      logic [127:0] region_entry;
      outcome_t     outcome;
      example = '0;
      for (int i = 0; i < ep_history[request.endpoint].size(); i++) begin
        if (ep_history[request.endpoint][i].until_cycle < accepted) continue;
        endpoint_entry = ep_history[request.endpoint][i].value[63:0];
        region = endpoint_entry[55:48];
        for (int j = 0; j < rg_history[region].size(); j++) begin
          if (rg_history[region][j].until_cycle < accepted) continue;
          region_entry = rg_history[region][j].value;
          for (int k = 0; k < map_history[region].size(); k++) begin
            if (map_history[region][k].until_cycle < accepted) continue;
            outcome = translate(request, endpoint_entry, region_entry, int'(map_history[region][k].value));
            example = outcome.answer;
            if (outcome.answer == got) return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function bit request_may_walk(request_t request, longint accepted, page_key_t key);
      logic [7:0]   region;
      logic [63:0]  endpoint_entry;
      logic [127:0] region_entry;
      outcome_t     outcome;
      for (int i = 0; i < ep_history[request.endpoint].size(); i++) begin
        if (ep_history[request.endpoint][i].until_cycle < accepted) continue;
        endpoint_entry = ep_history[request.endpoint][i].value[63:0];
        region = endpoint_entry[55:48];
        if (region != key.region) continue;
        for (int j = 0; j < rg_history[region].size(); j++) begin
          if (rg_history[region][j].until_cycle < accepted) continue;
          region_entry = rg_history[region][j].value;
          outcome = translate(request, endpoint_entry, region_entry, map_version[region]);
          if (outcome.walks && outcome.key == key) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function outcome_t expect_now(request_t request);
      logic [63:0] endpoint_entry;
      endpoint_entry = ep_now[request.endpoint];
      return translate(request, endpoint_entry, rg_now[endpoint_entry[55:48]], map_version[endpoint_entry[55:48]]);
    endfunction

    // GENERATION CHANGES AND CACHED PAGES
    function void generation_begin(logic [7:0] region);
      generation_changes[region].push_back('{cycle, FOREVER});
    endfunction

    function void generation_end(logic [7:0] region);
      for (int i = 0; i < generation_changes[region].size(); i++) begin
        if (generation_changes[region][i].end_cycle == FOREVER) generation_changes[region][i].end_cycle = cycle;
      end
    endfunction

    // Two walks of one page are legal only when they were made under different
    // generations, so a generation change must overlap the older walk's lifetime.
    function bit generation_changed(logic [7:0] region, longint origin);
      for (int i = 0; i < generation_changes[region].size(); i++) begin
        if (generation_changes[region][i].end_cycle >= origin) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void forget_region(logic [7:0] region);
      longint    keys [$];
      page_key_t key;
      foreach (cached_key[index]) begin
        key = page_key_t'(index[49:0]);
        if (key.region == region) keys.push_back(index);
      end
      foreach (keys[i]) cached_key.delete(keys[i]);
    endfunction

    function void remap_region(logic [7:0] region);
      map_version[region]++;
      history_begin(TABLE_MAP, region, 128'(map_version[region]));
      forget_region(region);
    endfunction

    function page_key_t page_key_of(logic [7:0] endpoint, logic [39:0] page);
      page_key_t   key;
      logic [63:0] endpoint_entry;
      int          shift;
      endpoint_entry = ep_now[endpoint];
      key.region = endpoint_entry[55:48];
      key.size = rg_now[key.region][117:116];
      shift = page_shift(key.size);
      key.vpn = page << (shift - 12);
      return key;
    endfunction

    // CLK DOMAIN RESET
    function void clk_reset_state();
      pending.delete();
      pending_count[0] = 0;
      pending_count[1] = 0;
      walks.delete();
      foreach (fill_release[id]) fill_release[id] = 1'b0;
      fill_presenting = 1'b0;
      for (int port = 0; port < 2; port++) begin
        accepted_count[port] = 0;
        response_count[port] = 0;
        fault_count[port] = 0;
      end
      walks_taken = 0;
      fills_taken = 0;
      fills_dropped_expected = 0;
      invalidations_acked = 0;
      for (int i = 0; i < 256; i++) begin
        ep_now[i] = '0;
        rg_now[i] = '0;
        map_version[i]++;
        history_reset(TABLE_ENDPOINT, i, '0);
        history_reset(TABLE_REGION, i, '0);
        history_reset(TABLE_MAP, i, 128'(map_version[i]));
        generation_changes[i].delete();
      end
      cached_key.delete();
      test_ctrl_generation = 1'b0;
      gate_holdoff = 8'd4;
      dma_last_known = 1'b0;
      clk_reset_time = $realtime;
      clk_ready = 1'b0;
    endfunction

    function void assert_clk_reset();
      bus.rst_n = 1'b0;
      if (trace_on) $display("TRACE RST clk");
      clk_reset_state();
    endfunction

    function void assert_cfg_reset();
      bus.cfg_rst_n = 1'b0;
      if (trace_on) $display("TRACE RST cfg");
    endfunction

    function real safe_phase();
      real phase;
      phase = 0.1 + 0.3 * real'($urandom_range(1000)) / 1000.0;
      if ($urandom_range(1)) phase = phase + 0.5;
      return phase;
    endfunction

    // rst_n low for exactly the given number of clk periods, from a random phase
    task clk_reset_pulse(int cycles);
      real phase;
      phase = safe_phase();
      @(posedge bus.clk);
      #(phase * period_ns);
      assert_clk_reset();
      repeat (cycles) @(posedge bus.clk);
      #(phase * period_ns);
      bus.rst_n = 1'b1;
    endtask

    task cfg_reset_pulse(int cycles);
      real phase;
      phase = safe_phase();
      @(posedge bus.cfg_clk);
      #(phase * CFG_PERIOD_NS);
      assert_cfg_reset();
      repeat (cycles) @(posedge bus.cfg_clk);
      #(phase * CFG_PERIOD_NS);
      bus.cfg_rst_n = 1'b1;
    endtask

    task wait_clk_ready(int limit);
      int waited;
      waited = 0;
      while (!clk_ready || !bus.rst_n) begin
        @(negedge bus.clk);
        waited++;
        if (waited > limit) begin
          abort_run("request ports never became ready after rst_n");
          return;
        end
      end
    endtask

    function void clock_step();
      cycle = cycle + 1;
      track_init();
      monitor_responses();
      drive_walks();
      drive_fills();
      drive_requests(0);
      drive_requests(1);
      drive_dma();
      if (cycle > cycle_limit) abort_run($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      if (pending.num() == 0) last_progress = cycle;
      else if (cycle - last_progress > 20000) abort_run("watchdog: no response for 20000 cycles with requests pending");
    endfunction

    function void check_init(int index, bit ready, bit bounded, string name);
      if (!init_open[index]) return;
      if (ready) begin
        init_open[index] = 1'b0;
        // release_cycle falls after the first of these edges
        if (cycle - release_cycle < init_edges - 1)
          fail($sformatf("%s high %0d cycles after rst_n release, before the synchronizer, reset registers and %0d-cycle init", name, cycle - release_cycle, INIT_CYCLES));
        if (index == 0) begin
          clk_ready = 1'b1;
          init_delay = cycle - release_cycle;
        end
      end else if (bounded && cycle - release_cycle > INIT_LIMIT) begin
        init_open[index] = 1'b0;
        fail($sformatf("%s still low %0d cycles after rst_n release", name, cycle - release_cycle));
      end
    endfunction

    function void track_init();
      if (prev_rst_at_edge && !rst_at_edge) begin
        release_cycle = cycle;
        init_open[0] = 1'b1;
        init_open[1] = 1'b1;
        init_open[2] = 1'b1;
      end
      prev_rst_at_edge = rst_at_edge;
      if (!rst_at_edge && bus.rst_n) begin
        check_init(0, bus.req_ready[0], 1'b1, "tx_req_ready");
        check_init(1, bus.req_ready[1], 1'b1, "rx_req_ready");
        check_init(2, bus.fill_ready, 1'b0, "fill_ready");
      end
    endfunction

    function void handle_response(int port, logic [15:0] tag, answer_t got);
      longint   key;
      pending_t entry;
      answer_t  expected;
      int       latency;
      key = longint'(port) * 65536 + longint'(tag);
      if (trace_on) $display("TRACE RSP %0h %0h %0h %0h %0h", port, tag, got.frame, got.attr, got.fault);
      if (!pending.exists(key)) begin
        fail($sformatf("%s response with tag %h answers no pending request", port_name(port), tag));
        return;
      end
      entry = pending[key];
      if (!answer_allowed(entry.request, entry.accepted, got, expected))
        fail($sformatf("%s tag %h (endpoint %h offset %h length %h access %h) got frame %h attr %h fault %h, expected frame %h attr %h fault %h",
                       port_name(port), tag, entry.request.endpoint, entry.request.offset, entry.request.length,
                       entry.request.access, got.frame, got.attr, got.fault, expected.frame, expected.attr, expected.fault));
      latency = int'(cycle - entry.accepted);
      if (log_on) answer_log.push_back('{port, entry.accepted, cycle, latency, got.fault, entry.probe});
      if (entry.probe) begin
        if (got.fault == FAULT_NONE) begin
          if (latency > max_hit_latency) max_hit_latency = latency;
        end else if (latency > max_fault_latency) max_fault_latency = latency;
      end
      pending.delete(key);
      pending_count[port]--;
      response_count[port]++;
      if (got.fault != FAULT_NONE) fault_count[port]++;
      if (window_open) window_responses++;
      last_progress = cycle;
    endfunction

    function void monitor_responses();
      // a response shown in the cycle rst_n falls is lost with the reset
      answer_t got;
      if (rst_at_edge || !bus.rst_n) return;
      if (bus.rsp_valid[0]) begin
        got.frame = bus.rsp_frame[0];
        got.attr = bus.rsp_attr[0];
        got.fault = bus.rsp_fault[0];
        handle_response(0, bus.rsp_tag[0], got);
      end
      if (bus.rsp_valid[1]) begin
        got.frame = bus.rsp_frame[1];
        got.attr = bus.rsp_attr[1];
        got.fault = bus.rsp_fault[1];
        handle_response(1, bus.rsp_tag[1], got);
      end
    endfunction

    function void accept_walk();
      page_key_t   key;
      walk_t       walk;
      logic [39:0] page;
      logic [39:0] low_mask;
      logic [9:0]  index;
      longint      origin;
      bit          found;
      bit          access_seen;
      int          shift;

      key.region = bus.miss_region;
      key.size = bus.miss_size;
      key.vpn = bus.miss_vpn;
      walks_taken++;
      walk_taken_cycle = cycle;
      if (trace_on) $display("TRACE MISS %0h %0h %0h %0h %0h", bus.miss_id, bus.miss_region, bus.miss_vpn, bus.miss_size, bus.miss_access);
      shift = page_shift(bus.miss_size);
      low_mask = (40'd1 << (shift - 12)) - 40'd1;
      if ((bus.miss_vpn & low_mask) != 40'd0) fail($sformatf("walk vpn %h is not aligned to page size %0d", bus.miss_vpn, bus.miss_size));
      page = bus.miss_vpn >> (shift - 12);
      index = page_index(bus.miss_region, page);
      if (bus.miss_id[5:4] != index[1:0])
        fail($sformatf("walk id %h comes from slice %0d, the page hashes to slice %0d", bus.miss_id, bus.miss_id[5:4], index[1:0]));
      for (int i = 0; i < walks.size(); i++) begin
        if (walks[i].id == bus.miss_id) fail($sformatf("walk id %h reused while its walk is pending", bus.miss_id));
      end
      if (fill_presenting && !fill_current.spurious && fill_current.id == bus.miss_id)
        fail($sformatf("walk id %h reused while its fill waits for fill_ready", bus.miss_id));

      origin = FOREVER;
      found = 1'b0;
      access_seen = 1'b0;
      foreach (pending[index_key]) begin
        if (request_may_walk(pending[index_key].request, pending[index_key].accepted, key)) begin
          found = 1'b1;
          if (pending[index_key].accepted < origin) origin = pending[index_key].accepted;
          if (pending[index_key].request.access[3:0] == bus.miss_access[3:0]) access_seen = 1'b1;
        end
      end
      if (bus.miss_access[7:4] != 4'd0) fail($sformatf("miss_access %h is not zero above bit 3", bus.miss_access));
      if (!found) fail($sformatf("walk of region %h vpn %h size %0d matches no pending request", bus.miss_region, bus.miss_vpn, bus.miss_size));
      else if (!access_seen) fail($sformatf("miss_access %h is the access of no pending request of region %h vpn %h", bus.miss_access, bus.miss_region, bus.miss_vpn));
      if (cached_key.exists(key_index(key))) fail($sformatf("walk of region %h vpn %h, a page that should be cached", bus.miss_region, bus.miss_vpn));
      for (int i = 0; i < walks.size(); i++) begin
        if (walks[i].key == key && !generation_changed(key.region, walks[i].origin))
          fail($sformatf("second walk of region %h vpn %h while the first is pending (missed merge)", bus.miss_region, bus.miss_vpn));
      end
      if (fill_presenting && !fill_current.spurious && fill_current.key == key && !generation_changed(key.region, fill_current.origin))
        fail($sformatf("second walk of region %h vpn %h while its fill waits (missed merge)", bus.miss_region, bus.miss_vpn));

      walk.id = bus.miss_id;
      walk.key = key;
      walk.answer = walker_entry(key, map_version[key.region]);
      walk.accepted = cycle;
      walk.due = cycle + longint'($urandom_range(walk_delay_max, walk_delay_min));
      walk.origin = origin;
      walk.spurious = 1'b0;
      walks.push_back(walk);
    endfunction

    function void drive_walks();
      bit ready_next;
      if (walker_stop_walks) ready_next = 1'b0;
      else if (miss_ready_percent >= 100) ready_next = 1'b1;
      else ready_next = ($urandom_range(99) < miss_ready_percent);
      bus.miss_ready = ready_next;
      if (bus.miss_valid && ready_next && bus.rst_n && !rst_at_edge) accept_walk();
    endfunction

    function void drive_fills();
      int due [$];
      int pick;
      if (!fill_presenting) begin
        if (spurious_fills.size() > 0) begin
          fill_current = spurious_fills.pop_front();
          fill_presenting = 1'b1;
        end else if (bus.rst_n && !rst_at_edge && cycle >= walker_hold_until) begin
          for (int i = 0; i < walks.size(); i++) begin
            if (walks[i].due <= cycle && (!walker_hold || fill_release[walks[i].id])) due.push_back(i);
          end
          if (due.size() > 0) begin
            pick = due[$urandom_range(due.size() - 1)];
            if (fill_newest_first) begin
              foreach (due[i]) if (walks[due[i]].accepted > walks[pick].accepted) pick = due[i];
            end
            fill_current = walks[pick];
            fill_release[fill_current.id] = 1'b0;
            walks.delete(pick);
            fill_presenting = 1'b1;
          end
        end
      end

      if (fill_presenting) begin
        bus.fill_valid = 1'b1;
        bus.fill_id = fill_current.id;
        bus.fill_frame = fill_current.answer.frame;
        bus.fill_attr = fill_current.answer.attr;
        bus.fill_fault = fill_current.answer.fault;
      end else begin
        bus.fill_valid = 1'b0;
        bus.fill_id = 6'($urandom);
        bus.fill_frame = 40'(random64());
        bus.fill_attr = 16'($urandom);
        bus.fill_fault = 8'($urandom);
      end

      if (fill_presenting && bus.fill_ready && bus.rst_n && !rst_at_edge) begin
        fills_taken++;
        fill_taken_cycle = cycle;
        if (fill_current.spurious) fills_dropped_expected++;
        if (walks_after_next_fill) begin
          walker_stop_walks = 1'b0;
          walks_after_next_fill = 1'b0;
        end
        if (trace_on)
          $display("TRACE FILL %0h %0h %0h %0h", fill_current.id, fill_current.answer.frame, fill_current.answer.attr, fill_current.answer.fault);
        fill_presenting = 1'b0;
      end
    endfunction

    // REQUEST GENERATORS
    // IOVA range of the endpoint's window, as whole pages of its region
    function bit page_range(logic [7:0] endpoint, output logic [63:0] first, output logic [63:0] last);
      logic [63:0]  endpoint_entry;
      logic [127:0] region_entry;
      logic [63:0]  low;
      logic [63:0]  high;
      logic [63:0]  limit;
      int           shift;
      first = 0;
      last = 0;
      endpoint_entry = ep_now[endpoint];
      region_entry = rg_now[endpoint_entry[55:48]];
      if (!endpoint_entry[63] || !region_entry[127]) return 1'b0;
      shift = page_shift(region_entry[117:116]);
      low = {12'd0, region_entry[51:12], 12'h000} + {16'd0, endpoint_entry[47:12], 12'h000};
      high = {12'd0, region_entry[51:12], 12'h000} + {16'd0, region_entry[99:52]};
      limit = {12'd0, region_entry[51:12], 12'h000} + 64'h0001_0000_0000_0000;
      if (limit < high) high = limit;
      if (high > 64'h0010_0000_0000_0000) high = 64'h0010_0000_0000_0000;
      if (high <= low) return 1'b0;
      first = (low + (64'd1 << shift) - 64'd1) >> shift;
      last = high >> shift;
      if (last <= first) return 1'b0;
      last = last - 64'd1;
      return 1'b1;
    endfunction

    function bit pick_page(logic [7:0] endpoint, int index_mode, logic [9:0] index_value, output logic [39:0] page);
      logic [63:0] first;
      logic [63:0] last;
      logic [63:0] span;
      logic [63:0] choice;
      logic [9:0]  index;
      logic [7:0]  region;
      page = '0;
      if (!page_range(endpoint, first, last)) return 1'b0;
      span = last - first + 64'd1;
      region = ep_now[endpoint][55:48];
      if (span > 64'd65536) begin
        // keep clear of the window's ends, so that pages of one set stay inside
        choice = first + 64'd16384 + random64() % (span - 64'd32768);
        page = choice[39:0];
        if (index_mode == INDEX_ANY) return 1'b1;
        case (index_mode)
          INDEX_HOT:  index = {1'b0, 9'($urandom)};
          INDEX_COLD: index = {1'b1, 9'($urandom)};
          default:    index = index_value;
        endcase
        page[9:0] = index ^ page[19:10] ^ page[29:20] ^ page[39:30] ^ {region, 2'b00};
      end else begin
        choice = first + random64() % span;
        page = choice[39:0];
      end
      return 1'b1;
    endfunction

    function request_t request_at(logic [7:0] endpoint, logic [63:0] iova, int length, logic [7:0] access);
      request_t     request;
      logic [63:0]  endpoint_entry;
      logic [127:0] region_entry;
      endpoint_entry = ep_now[endpoint];
      region_entry = rg_now[endpoint_entry[55:48]];
      request.endpoint = endpoint;
      request.offset = 48'(iova - {12'd0, region_entry[51:12], 12'h000} - {16'd0, endpoint_entry[47:12], 12'h000});
      request.length = 16'(length);
      request.access = access;
      return request;
    endfunction

    // a request inside one 4 KiB block of the page, at a random block and offset
    function request_t request_for_page(logic [7:0] endpoint, logic [39:0] page, int length_max, logic [7:0] access);
      logic [63:0] iova;
      logic [63:0] block;
      int          shift;
      int          position;
      int          room;
      int          length;
      shift = page_shift(rg_now[ep_now[endpoint][55:48]][117:116]);
      block = random64() & ((64'd1 << (shift - 12)) - 64'd1);
      position = $urandom_range(4095);
      room = 4096 - position;
      if (room > length_max) room = length_max;
      length = 1 + $urandom_range(room - 1);
      iova = (64'(page) << shift) + (block << 12) + 64'(position);
      return request_at(endpoint, iova, length, access);
    endfunction

    function target_t fresh_target(logic [7:0] endpoint, int index_mode, logic [9:0] index_value);
      target_t     target;
      logic [39:0] page;
      page_key_t   key;
      target.endpoint = endpoint;
      target.page = '0;
      for (int attempt = 0; attempt < 256; attempt++) begin
        if (!pick_page(endpoint, index_mode, index_value, page)) break;
        key = page_key_of(endpoint, page);
        if (used_page.exists(key_index(key))) continue;
        used_page[key_index(key)] = 1'b1;
        target.page = page;
        return target;
      end
      fail($sformatf("bench found no fresh page for endpoint %h", endpoint));
      return target;
    endfunction

    function request_t fresh_request();
      target_t     target;
      logic [7:0]  endpoint;
      logic [63:0] first;
      logic [63:0] last;
      endpoint = fresh_endpoints[$urandom_range(fresh_endpoints.size() - 1)];
      // the tables are empty right after rst_n, and such a request only faults
      if (!page_range(endpoint, first, last)) return '{endpoint, 48'(random64()), 16'd8, 8'h01};
      target = fresh_target(endpoint, fresh_index_mode, 10'd0);
      fresh_issued++;
      return request_for_page(target.endpoint, target.page, 64, {4'($urandom), 2'b00, 2'($urandom_range(2, 1))});
    endfunction

    function void make_hot();
      generated = hot_request();
    endfunction

    function void make_fresh();
      generated = fresh_request();
    endfunction

    function void make_slice();
      generated = slice_request();
    endfunction

    function void make_random();
      generated = random_request();
    endfunction

    function request_t hot_request();
      target_t target;
      target = hot_pages[$urandom_range(hot_pages.size() - 1)];
      return request_for_page(target.endpoint, target.page, hot_length_max, 8'($urandom));
    endfunction

    function request_t slice_request();
      int      slices [$];
      int      slice;
      target_t target;
      for (int index = 0; index < 4; index++) begin
        if (slice_mask[index] && hot_by_slice[index].size() > 0) slices.push_back(index);
      end
      if (slices.size() == 0) return hot_request();
      slice = slices[$urandom_range(slices.size() - 1)];
      target = hot_by_slice[slice][$urandom_range(hot_by_slice[slice].size() - 1)];
      return request_for_page(target.endpoint, target.page, hot_length_max, 8'($urandom));
    endfunction

    function request_t random_request();
      request_t     request;
      logic [7:0]   endpoint;
      logic [7:0]   region;
      logic [7:0]   access;
      logic [39:0]  page;
      logic [63:0]  first;
      logic [63:0]  last;
      logic [63:0]  iova;
      int           shift;
      int           choice;
      int           length;
      int           position;

      if ($urandom_range(99) < 88 && random_endpoints.size() > 0) endpoint = random_endpoints[$urandom_range(random_endpoints.size() - 1)];
      else endpoint = 8'($urandom);
      if ($urandom_range(99) < 60) access = {4'($urandom), 3'd0, 1'b1} << $urandom_range(1);
      else access = 8'($urandom);
      region = ep_now[endpoint][55:48];

      if (!page_range(endpoint, first, last) || $urandom_range(99) < 6) begin
        request.endpoint = endpoint;
        request.offset = ($urandom_range(1)) ? 48'(random64()) : 48'($urandom);
        request.length = 16'($urandom_range(4096));
        request.access = access;
        return request;
      end

      choice = $urandom_range(99);
      if (choice < 55 && recent_pages[region].size() > 0) begin
        page = recent_pages[region][$urandom_range(recent_pages[region].size() - 1)];
      end else begin
        if (!pick_page(endpoint, INDEX_ANY, 10'd0, page)) page = 40'(first);
        recent_pages[region].push_back(page);
        if (recent_pages[region].size() > 24) void'(recent_pages[region].pop_front());
      end

      shift = page_shift(rg_now[region][117:116]);
      iova = (64'(page) << shift) + ((random64() & ((64'd1 << (shift - 12)) - 64'd1)) << 12);
      choice = $urandom_range(99);
      position = $urandom_range(4095);
      if (choice < 75) length = 1 + $urandom_range((4096 - position > 256 ? 256 : 4096 - position) - 1);
      else if (choice < 85) length = 1 + $urandom_range(4096 - position - 1);
      else if (choice < 93) begin
        position = 4096 - $urandom_range(64, 1);
        length = $urandom_range(200, 70);
      end else if (choice < 95) length = 0;
      else length = $urandom_range(65535);
      return request_at(endpoint, iova + 64'(position), length, access);
    endfunction

    function logic [15:0] new_tag(int port);
      logic [15:0] tag;
      do tag = 16'($urandom);
      while (pending.exists(longint'(port) * 65536 + longint'(tag)));
      return tag;
    endfunction

    function void next_request(int port);
      request_t  request;
      scripted_t item;
      bit        probe;
      if (pending_count[port] >= credits[port]) return;
      probe = 1'b0;
      if (timed[port].size() > 0) begin
        if (cycle < timed_at[port][0]) return;
        item = timed[port].pop_front();
        void'(timed_at[port].pop_front());
        request = item.request;
        probe = item.probe;
      end else if (script[port].size() > 0) begin
        item = script[port].pop_front();
        request = item.request;
        probe = item.probe;
      end else begin
        if (traffic_mode[port] == MODE_OFF) return;
        if (issue_period[port] > 1 && int'(cycle % issue_period[port]) != port * (issue_period[port] / 2)) return;
        // each generator is called as a statement, because Verilator 5.046 runs both
        // arms of an if that assigns a wide value returned by a call
        case (traffic_mode[port])
          MODE_HOT:   make_hot();
          MODE_MIX: begin
            if ($urandom_range(9) == 0) make_fresh();
            else make_hot();
          end
          MODE_FRESH: make_fresh();
          MODE_SLICE: make_slice();
          default:    make_random();
        endcase
        request = generated;
      end
      held_request[port] = request;
      held_tag[port] = new_tag(port);
      held_probe[port] = probe;
      holding[port] = 1'b1;
    endfunction

    function void drive_requests(int port);
      longint key;
      if (!holding[port]) next_request(port);
      bus.req_valid[port] = holding[port];
      if (holding[port]) begin
        bus.req_endpoint[port] = held_request[port].endpoint;
        bus.req_offset[port] = held_request[port].offset;
        bus.req_length[port] = held_request[port].length;
        bus.req_access[port] = held_request[port].access;
        bus.req_tag[port] = held_tag[port];
      end else begin
        bus.req_endpoint[port] = 8'($urandom);
        bus.req_offset[port] = 48'(random64());
        bus.req_length[port] = 16'($urandom);
        bus.req_access[port] = 8'($urandom);
        bus.req_tag[port] = 16'($urandom);
      end
      if (holding[port] && bus.req_ready[port] && bus.rst_n && !rst_at_edge) begin
        key = longint'(port) * 65536 + longint'(held_tag[port]);
        if (pending.num() == 0) last_progress = cycle;
        pending[key] = '{held_request[port], cycle, held_probe[port]};
        pending_count[port]++;
        accepted_count[port]++;
        if (trace_on)
          $display("TRACE REQ %0h %0h %0h %0h %0h %0h", port, held_tag[port], held_request[port].endpoint,
                   held_request[port].offset, held_request[port].length, held_request[port].access);
        holding[port] = 1'b0;
      end
    endfunction

    // Each beat must leave exactly two cycles after it entered. Beats entering within
    // a few cycles of the rst_n release are only checked for being genuine, because the
    // bus is fixed only during rst_n and the cycle after.
    function void drive_dma();
      logic [588:0] out_beat;
      logic [607:0] beat;
      bit           valid;
      out_beat = {bus.dma_out_data, bus.dma_out_strb, bus.dma_out_tag, bus.dma_out_last};
      if (rst_at_edge || !bus.rst_n) begin
        dma_last_known = 1'b0;
      end else if (cycle == release_cycle) begin
        if (bus.dma_out_valid) fail("dma_out_valid high in the cycle after rst_n");
      end else if (cycle >= release_cycle + 5) begin
        if (bus.dma_out_valid != dma_sent_valid[1]) fail($sformatf("dma_out_valid %0d, the input two cycles earlier had %0d", bus.dma_out_valid, dma_sent_valid[1]));
        else if (bus.dma_out_valid) begin
          if (out_beat != dma_sent_beat[1]) fail("dma_out beat differs from the input beat two cycles earlier");
          dma_last_beat = out_beat;
          dma_last_known = 1'b1;
        end else if (dma_last_known && out_beat != dma_last_beat) fail("dma_out data changed without a valid beat");
      end else if (bus.dma_out_valid) begin
        if (!dma_sent_valid[1] || out_beat != dma_sent_beat[1]) fail("dma_out beat after rst_n that did not enter two cycles earlier");
        dma_last_beat = out_beat;
        dma_last_known = 1'b1;
      end

      dma_sent_valid[2] = dma_sent_valid[1];
      dma_sent_beat[2] = dma_sent_beat[1];
      dma_sent_valid[1] = dma_sent_valid[0];
      dma_sent_beat[1] = dma_sent_beat[0];
      valid = (dma_period == 1) || (dma_period > 1 && (cycle % dma_period) == 1);
      if (valid || dma_junk) begin
        for (int word = 0; word < 19; word++) beat[word * 32 +: 32] = $urandom;
      end else begin
        beat = {19'd0, dma_sent_beat[0]};
      end
      bus.dma_in_valid = valid;
      {bus.dma_in_data, bus.dma_in_strb, bus.dma_in_tag, bus.dma_in_last} = beat[588:0];
      dma_sent_valid[0] = valid;
      dma_sent_beat[0] = beat[588:0];
    endfunction

    function void cfg_junk();
      bus.cfg_write = 1'($urandom);
      bus.cfg_addr = 16'($urandom);
      bus.cfg_wdata = random64();
    endfunction

    function logic [127:0] region_write_value(logic [7:0] region, logic [63:0] data);
      logic [127:0] entry;
      entry = {data, staged_lo};
      if (!test_ctrl_generation) entry[115:100] = rg_now[region][115:100];
      return entry;
    endfunction

    function bit is_endpoint(logic [15:0] address);
      return address >= REG_ENDPOINT && address < REG_ENDPOINT + 16'h0800;
    endfunction

    function bit is_region(logic [15:0] address);
      return address >= REG_REGION && address < REG_REGION + 16'h1000;
    endfunction

    function void access_begin(bit write, logic [15:0] address, logic [63:0] data);
      logic [15:0]  aligned;
      logic [7:0]   region;
      aligned = address & 16'hFFF8;
      cfg_begin_cycle = cycle;
      if (!write) return;
      if (is_endpoint(aligned)) begin
        history_begin(TABLE_ENDPOINT, int'((aligned - REG_ENDPOINT) >> 3), {64'd0, data});
      end else if (is_region(aligned) && aligned[3]) begin
        region = 8'((aligned - REG_REGION) >> 4);
        history_begin(TABLE_REGION, region, region_write_value(region, data) & ~GENERATION_FIELD);
        if (test_ctrl_generation) begin
          generation_begin(region);
          cached_key.delete();
        end
      end else if (aligned == REG_INV_CMD) begin
        // refills after a generation change may evict pages of any region in the set
        generation_begin(data[7:0]);
        cached_key.delete();
      end
    endfunction

    function void access_end(bit write, logic [15:0] address, logic [63:0] data, logic [63:0] read_data);
      logic [15:0]  aligned;
      logic [7:0]   region;
      logic [127:0] entry;
      aligned = address & 16'hFFF8;
      cfg_end_cycle = cycle;
      if (trace_on) $display("TRACE CFG %s %0h %0h", write ? "W" : "R", aligned, write ? data : read_data);
      if (!write) return;
      if (read_data != 64'd0) fail($sformatf("write of %h acknowledged with read data %h", aligned, read_data));
      if (is_endpoint(aligned)) begin
        ep_now[(aligned - REG_ENDPOINT) >> 3] = data;
        history_commit(TABLE_ENDPOINT, int'((aligned - REG_ENDPOINT) >> 3), {64'd0, data});
      end else if (is_region(aligned) && !aligned[3]) begin
        staged_lo = data;
      end else if (is_region(aligned)) begin
        region = 8'((aligned - REG_REGION) >> 4);
        entry = region_write_value(region, data);
        rg_now[region] = entry;
        history_commit(TABLE_REGION, region, entry & ~GENERATION_FIELD);
        if (test_ctrl_generation) generation_end(region);
      end else if (aligned == REG_INV_CMD) begin
        invalidation_started(data[7:0]);
      end else if (aligned == REG_TEST_CTRL) begin
        test_ctrl_generation = data[0];
      end else if (aligned == REG_GATE_HOLDOFF) begin
        gate_holdoff = data[7:0];
      end
    endfunction

    function void invalidation_started(logic [7:0] region);
      rg_now[region][115:100] = rg_now[region][115:100] + 16'd1;
      history_commit(TABLE_MAP, region, 128'(map_version[region]));
      generation_end(region);
      invalidations_acked++;
      if (trace_on) $display("TRACE INV %0h", region);
    endfunction

    function void access_cut(bit write, logic [15:0] address, logic [63:0] data);
      if (trace_on && write) $display("TRACE CFG X %0h %0h", address & 16'hFFF8, data);
    endfunction

    // A caller posts one command to the server process and waits for it, so that
    // accesses from forked threads never overlap.
    task cfg_access(input bit write, input logic [15:0] address, input logic [63:0] data,
                    output logic [63:0] read_data, output bit acked);
      int number;
      wait (command_done == command_number);
      command_write = write;
      command_address = address;
      command_data = data;
      command_keep = cfg_keep;
      command_number++;
      number = command_number;
      wait (command_done == number);
      read_data = result_data;
      acked = result_acked;
    endtask

    task cfg_write_register(logic [15:0] address, logic [63:0] data);
      logic [63:0] unused;
      bit          acked;
      cfg_access(1'b1, address, data, unused, acked);
      if (!acked) fail($sformatf("write of %h cut", address));
    endtask

    task cfg_read_register(logic [15:0] address, output logic [63:0] data);
      bit acked;
      cfg_access(1'b0, address, 64'd0, data, acked);
      if (!acked) fail($sformatf("read of %h cut", address));
    endtask

    function bit register_expect(logic [15:0] address, output logic [63:0] value);
      logic [15:0] aligned;
      aligned = address & 16'hFFF8;
      value = '0;
      if (is_endpoint(aligned)) value = ep_now[(aligned - REG_ENDPOINT) >> 3];
      else if (is_region(aligned)) value = aligned[3] ? rg_now[(aligned - REG_REGION) >> 4][127:64] : rg_now[(aligned - REG_REGION) >> 4][63:0];
      else begin
        case (aligned)
          REG_ID:           value = ID_VALUE;
          REG_GATE_HOLDOFF: value = {56'd0, gate_holdoff};
          REG_TEST_CTRL:    value = {63'd0, test_ctrl_generation};
          REG_INV_STATUS, REG_FILL_DROPPED, REG_TX_REQUESTS, REG_RX_REQUESTS,
          REG_TX_FAULTS, REG_RX_FAULTS, REG_WALKS, REG_FILLS: return 1'b0;
          default:          value = '0;
        endcase
      end
      return 1'b1;
    endfunction

    task cfg_check(logic [15:0] address);
      logic [63:0] data;
      logic [63:0] expected;
      cfg_read_register(address, data);
      if (register_expect(address, expected) && data !== expected)
        fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    endtask

    task program_endpoint(logic [7:0] endpoint, logic [7:0] region, logic [47:0] base, logic [3:0] permissions, bit valid);
      cfg_write_register(REG_ENDPOINT + 16'(endpoint) * 16'd8, {valid, 3'd0, permissions, region, base});
    endtask

    task program_region(logic [7:0] region, logic [51:0] base, logic [47:0] length, logic [1:0] size,
                        logic [15:0] generation, bit valid);
      logic [127:0] entry;
      entry = {valid, 9'd0, size, generation, length, base};
      cfg_write_register(REG_REGION + 16'(region) * 16'd16, entry[63:0]);
      cfg_write_register(REG_REGION + 16'(region) * 16'd16 + 16'd8, entry[127:64]);
    endtask

    task wait_invalidation_idle();
      logic [63:0] status;
      for (int poll = 0; poll < 400; poll++) begin
        cfg_read_register(REG_INV_STATUS, status);
        if (status[1]) wrap_seen = 1'b1;
        if (!status[0] && !status[1]) begin
          if (trace_on) $display("TRACE INVDONE");
          if (status[31:16] != 16'(invalidations_acked))
            fail($sformatf("INV_STATUS counts %0d completed invalidations, %0d were started", status[31:16], invalidations_acked));
          if (status[63:32] != 32'd0 || status[15:2] != 14'd0) fail($sformatf("INV_STATUS %h sets bits outside its fields", status));
          return;
        end
      end
      fail("invalidation still busy after 400 INV_STATUS reads");
    endtask

    task invalidate(logic [7:0] region, bit remap, bit wait_done);
      if (remap) remap_region(region);
      cfg_write_register(REG_INV_CMD, {56'd0, region});
      if (wait_done) wait_invalidation_idle();
    endtask

    task check_counters();
      logic [63:0] data;
      logic [63:0] expected [8];
      logic [15:0] addresses [8];
      addresses = '{REG_TX_REQUESTS, REG_RX_REQUESTS, REG_TX_FAULTS, REG_RX_FAULTS, REG_WALKS, REG_FILLS, REG_FILL_DROPPED, REG_INV_STATUS};
      expected[0] = {32'd0, 32'(accepted_count[0])};
      expected[1] = {32'd0, 32'(accepted_count[1])};
      expected[2] = {32'd0, 32'(fault_count[0])};
      expected[3] = {32'd0, 32'(fault_count[1])};
      expected[4] = {32'd0, 32'(walks_taken)};
      expected[5] = {32'd0, 32'(fills_taken)};
      expected[6] = {32'd0, 32'(fills_dropped_expected)};
      expected[7] = {32'd0, 16'(invalidations_acked), 16'd0};
      for (int i = 0; i < 8; i++) begin
        cfg_read_register(addresses[i], data);
        if (data !== expected[i]) fail($sformatf("register %h reads %h, the bench counted %h", addresses[i], data, expected[i]));
      end
    endtask

    // SEQUENCING
    task wait_cycles(int count);
      repeat (count) @(negedge bus.clk);
    endtask

    function bit traffic_idle();
      return pending.num() == 0 && !holding[0] && !holding[1] && script[0].size() == 0 && script[1].size() == 0
             && timed[0].size() == 0 && timed[1].size() == 0
             && walks.size() == 0 && !fill_presenting && spurious_fills.size() == 0;
    endfunction

    function void traffic_off();
      traffic_mode[0] = MODE_OFF;
      traffic_mode[1] = MODE_OFF;
    endfunction

    function void traffic_on(int mode, int period);
      traffic_mode[0] = mode;
      traffic_mode[1] = mode;
      issue_period[0] = period;
      issue_period[1] = period;
    endfunction

    task drain();
      int waited;
      traffic_off();
      walker_hold = 1'b0;
      walker_stop_walks = 1'b0;
      waited = 0;
      while (!traffic_idle()) begin
        @(negedge bus.clk);
        waited++;
        if (waited > 30000) begin
          abort_run($sformatf("drain: %0d requests and %0d walks still pending", pending.num(), walks.size()));
          return;
        end
      end
      wait_cycles(8);
    endtask

    task wait_walks(int count, int limit);
      int waited;
      waited = 0;
      while (walks.size() + int'(fill_presenting && !fill_current.spurious) < count) begin
        @(negedge bus.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d walks pending after %0d cycles, expected %0d", walks.size(), limit, count));
          return;
        end
      end
    endtask

    task wait_port_issued(int port, int limit);
      int waited;
      waited = 0;
      while (script[port].size() > 0 || holding[port]) begin
        @(negedge bus.clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s port still holds %0d scripted requests after %0d cycles", port_name(port), script[port].size(), limit));
          return;
        end
      end
    endtask

    // the fill of the target's pending walk goes out even while walker_hold is set
    function void release_fill(target_t target);
      page_key_t key;
      key = page_key_of(target.endpoint, target.page);
      foreach (walks[i]) begin
        if (walks[i].key == key) begin
          fill_release[walks[i].id] = 1'b1;
          return;
        end
      end
      fail($sformatf("bench found no pending walk of region %h vpn %h to release", key.region, key.vpn));
    endfunction

    function int walk_entry_of(target_t target);
      page_key_t key;
      key = page_key_of(target.endpoint, target.page);
      foreach (walks[i]) if (walks[i].key == key) return int'(walks[i].id[3:0]);
      return -1;
    endfunction

    function void issue(int port, request_t request);
      script[port].push_back('{request, 1'b0});
    endfunction

    function void issue_target(int port, target_t target, int length_max, logic [7:0] access);
      issue(port, request_for_page(target.endpoint, target.page, length_max, access));
    endfunction

    task issue_alone(int port, request_t request);
      issue(port, request);
      drain();
    endtask

    function void expect_code(request_t request, logic [7:0] code);
      outcome_t outcome;
      outcome = expect_now(request);
      if (outcome.answer.fault != code)
        fail($sformatf("bench case meant to give fault %h gives %h (endpoint %h offset %h)", code, outcome.answer.fault, request.endpoint, request.offset));
    endfunction

    function void build_hot(int count, int index_mode);
      int          set_use [1024];
      logic [7:0]  endpoint;
      logic [39:0] page;
      page_key_t   key;
      logic [9:0]  index;
      int          attempts;
      hot_pages.delete();
      for (int slice = 0; slice < 4; slice++) hot_by_slice[slice].delete();
      for (int i = 0; i < 1024; i++) set_use[i] = 0;
      attempts = 0;
      while (hot_pages.size() < count && attempts < count * 40) begin
        attempts++;
        endpoint = hot_endpoints[$urandom_range(hot_endpoints.size() - 1)];
        if (!pick_page(endpoint, index_mode, 10'd0, page)) continue;
        key = page_key_of(endpoint, page);
        if (used_page.exists(key_index(key))) continue;
        index = page_index(key.region, page);
        if (set_use[index] >= 4) continue;
        set_use[index]++;
        used_page[key_index(key)] = 1'b1;
        hot_pages.push_back('{endpoint, page});
        hot_by_slice[index[1:0]].push_back('{endpoint, page});
      end
      if (hot_pages.size() < count) fail($sformatf("bench built only %0d of %0d hot pages", hot_pages.size(), count));
    endfunction

    task prefill(bit mark);
      longint walks_before;
      walks_before = walks_taken;
      foreach (hot_pages[i]) issue(i % 2, request_for_page(hot_pages[i].endpoint, hot_pages[i].page, 64, 8'h01));
      drain();
      if (walks_taken - walks_before != longint'(hot_pages.size()))
        fail($sformatf("prefill of %0d pages took %0d walks", hot_pages.size(), walks_taken - walks_before));
      if (mark) begin
        foreach (hot_pages[i]) cached_key[key_index(page_key_of(hot_pages[i].endpoint, hot_pages[i].page))] = 1'b1;
      end
    endtask

    function void walker_defaults();
      walker_hold = 1'b0;
      foreach (fill_release[id]) fill_release[id] = 1'b0;
      fill_newest_first = 1'b0;
      walker_hold_until = 0;
      walker_stop_walks = 1'b0;
      walks_after_next_fill = 1'b0;
      miss_ready_percent = 100;
      walk_delay_min = 4;
      walk_delay_max = 24;
    endfunction

    task setup_regions();
      program_region(REGION_A, 52'h8_9ABC_DE12_3000, 48'h4000_0000_0000, 2'd0, 16'd0, 1'b1);
      program_region(REGION_B, 52'h0_0000_1234_5000, 48'h0100_0000_0000, 2'd0, 16'd0, 1'b1);
      program_endpoint(EP_A0, REGION_A, 48'h0000_7654_3000, 4'hF, 1'b1);
      program_endpoint(EP_A1, REGION_A, 48'h0001_0000_0000, 4'hF, 1'b1);
      program_endpoint(EP_B0, REGION_B, 48'h0000_0000_0000, 4'hF, 1'b1);
      program_endpoint(EP_B1, REGION_B, 48'h0000_0ABC_D000, 4'hF, 1'b1);
      hot_endpoints = '{EP_A0, EP_A1, EP_B0, EP_B1};
      fresh_endpoints = '{EP_A0, EP_A1, EP_B0, EP_B1};
    endtask

    task setup_sizes();
      program_region(REGION_C, 52'h0_0456_7890_1000, 48'h0400_0000_0000, 2'd1, 16'd0, 1'b1);
      program_region(REGION_D, 52'h2_0000_0000_5000, 48'h1000_0000_0000, 2'd2, 16'd0, 1'b1);
      program_region(REGION_E, 52'h4_5678_9000_3000, 48'h8000_0000_0000, 2'd3, 16'd0, 1'b1);
      program_region(REGION_F, 52'hF_FFFF_FFF0_0000, 48'h0000_1000_0000, 2'd0, 16'd0, 1'b1);
      program_endpoint(EP_C, REGION_C, 48'h0000_0000_3000, 4'hF, 1'b1);
      program_endpoint(EP_D, REGION_D, 48'h0000_1234_0000, 4'hF, 1'b1);
      program_endpoint(EP_E, REGION_E, 48'h0000_0000_0000, 4'hF, 1'b1);
      program_endpoint(EP_F, REGION_F, 48'h0000_0000_0000, 4'hF, 1'b1);
      program_endpoint(EP_READ, REGION_A, 48'h0000_0000_0000, 4'h1, 1'b1);
      program_endpoint(EP_HIGH, REGION_A, 48'hFFFF_FFFF_F000, 4'hF, 1'b1);
      program_endpoint(EP_NOREGION, REGION_NONE, 48'h0000_0000_0000, 4'hF, 1'b1);
    endtask

    task finish_run();
      drain();
      wait_cycles(30);
      check_counters();
      if (cfg_acks_seen != cfg_acks_used)
        fail($sformatf("%0d cfg_ack cycles seen for %0d register accesses", cfg_acks_seen, cfg_acks_used));
      if (print_cycles) $display("FIGURE cycles %0d", cycle);
      report();
    endtask

    function walk_t spurious_fill(logic [5:0] id);
      walk_t fill;
      fill.id = id;
      fill.key = '0;
      fill.answer = '{40'(random64()), 16'($urandom), 8'h00};
      fill.accepted = cycle;
      fill.due = cycle;
      fill.origin = cycle;
      fill.spurious = 1'b1;
      return fill;
    endfunction

    function request_t fault_request(int kind);
      request_t    request;
      logic [39:0] page;
      void'(pick_page(EP_A0, INDEX_ANY, 10'd0, page));
      request = request_for_page(EP_A0, page, 64, 8'h01);
      case (kind)
        0: request.endpoint = EP_UNSET;
        1: request.endpoint = EP_NOREGION;
        2: begin
          request.endpoint = EP_READ;
          request.access = 8'h02;
        end
        3: request.length = 16'd0;
        default: request = request_at(EP_A0, (64'(page) << 12) + 64'd4090, 16, 8'h01);
      endcase
      return request;
    endfunction

    function void issue_set(int port, target_t target, int count, logic [7:0] access);
      for (int i = 0; i < count; i++) issue_target(port, target, 64, access);
    endfunction

    // pages that share one slice and set: flipping page bits 10+k and k leaves the hash alone
    function void same_set_targets(logic [7:0] endpoint, int count, ref target_t targets [$]);
      target_t base;
      target_t target;
      base = fresh_target(endpoint, INDEX_EXACT, 10'($urandom));
      targets.delete();
      for (int k = 0; k < count; k++) begin
        target.endpoint = endpoint;
        target.page = base.page ^ (40'(k) << 10) ^ 40'(k);
        used_page[key_index(page_key_of(endpoint, target.page))] = 1'b1;
        targets.push_back(target);
      end
    endfunction

    task cfg_check_list(logic [15:0] addresses [$]);
      foreach (addresses[i]) begin
        cfg_keep = (i != addresses.size() - 1);
        cfg_check(addresses[i]);
      end
      cfg_keep = 1'b0;
    endtask

    // a write followed by a read of the same register in the next cycle
    task cfg_write_check(logic [15:0] address, logic [63:0] data);
      cfg_keep = 1'b1;
      cfg_write_register(address, data);
      cfg_keep = 1'b0;
      cfg_check(address);
    endtask

    // LOAD RUNS
    task test_load(int request_period, int bus_period, int cycles);
      longint walks_before;
      longint fresh_before;
      real    start_ns;
      print_cycles = (request_period == 1);
      setup_regions();
      fresh_index_mode = INDEX_COLD;
      build_hot(512, INDEX_HOT);
      walk_delay_min = 2;
      walk_delay_max = 10;
      prefill(1'b1);

      walk_delay_min = 20;
      walk_delay_max = 60;
      walks_before = walks_taken;
      fresh_before = fresh_issued;
      dma_period = bus_period;
      traffic_on(MODE_MIX, request_period);
      start_ns = $realtime;
      wait_cycles(cycles);
      traffic_off();
      $display("FIGURE load_start_ns %0.1f", start_ns);
      $display("FIGURE load_end_ns %0.1f", $realtime);
      $display("load: %0d tx and %0d rx requests in %0d cycles, %0d to fresh pages", accepted_count[0], accepted_count[1], cycles, fresh_issued - fresh_before);
      dma_period = 0;
      drain();
      if (walks_taken - walks_before != fresh_issued - fresh_before)
        fail($sformatf("load: %0d walks for %0d requests to fresh pages", walks_taken - walks_before, fresh_issued - fresh_before));
      finish_run();
    endtask

    task test_idle();
      real    start_ns;
      longint edges_before [4];
      setup_regions();
      build_hot(64, INDEX_ANY);
      prefill(1'b1);
      start_ns = $realtime;
      wait_cycles(100);
      edges_before = slice_clock_edges;
      wait_cycles(2900);
`ifdef ATC_SLICE_CLOCK_PROBE
      for (int slice = 0; slice < 4; slice++) begin
        if (slice_clock_edges[slice] != edges_before[slice])
          fail($sformatf("slice %0d clock had %0d edges over 2900 idle cycles with GATE_HOLDOFF %0d", slice,
                         slice_clock_edges[slice] - edges_before[slice], gate_holdoff));
      end
`endif
      $display("FIGURE load_start_ns %0.1f", start_ns);
      $display("FIGURE load_end_ns %0.1f", $realtime);
      finish_run();
    endtask

    task test_hit_stream();
      real rate;
      setup_regions();
      build_hot(512, INDEX_ANY);
      walk_delay_min = 2;
      walk_delay_max = 10;
      prefill(1'b1);
      traffic_on(MODE_HOT, 1);
      wait_cycles(300);
      window_responses = 0;
      window_open = 1'b1;
      wait_cycles(3000);
      window_open = 1'b0;
      traffic_off();
      rate = real'(window_responses) / 3000.0;
      $display("FIGURE hit_translations_per_cycle %0.4f", rate);
      finish_run();
    endtask

    // Isolated hits on every slice, from both ports, after gaps long enough for the
    // root gates to close, with three hold-off settings.
    task test_latency();
      logic [7:0] holdoffs [3];
      int         gaps [4];
      int         pattern;
      int         first;
      int         second;
      target_t    target;
      holdoffs = '{8'd4, 8'd0, 8'd255};
      gaps = '{1, 3, 9, 40};
      setup_regions();
      build_hot(64, INDEX_ANY);
      prefill(1'b1);
      for (int variant = 0; variant < 3; variant++) begin
        cfg_write_register(REG_GATE_HOLDOFF, {56'd0, holdoffs[variant]});
        for (int i = 0; i < 16; i++) begin
          wait_cycles(gaps[$urandom_range(3)]);
          pattern = $urandom_range(2);
          first = $urandom_range(3);
          second = (first + 1 + $urandom_range(2)) % 4;
          if (pattern != 1) begin
            target = hot_by_slice[first][$urandom_range(hot_by_slice[first].size() - 1)];
            script[0].push_back('{request_for_page(target.endpoint, target.page, 64, 8'h01), 1'b1});
          end
          if (pattern != 0) begin
            target = hot_by_slice[second][$urandom_range(hot_by_slice[second].size() - 1)];
            script[1].push_back('{request_for_page(target.endpoint, target.page, 64, 8'h02), 1'b1});
          end
          drain();
        end
      end
      for (int i = 0; i < 6; i++) begin
        wait_cycles(gaps[$urandom_range(3)]);
        script[i % 2].push_back('{fault_request(i % 5), 1'b1});
        drain();
      end
      $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
      $display("latency: longest fault response %0d cycles", max_fault_latency);
      if (max_hit_latency == 0) fail("latency: no hit was measured");
      if (max_hit_latency > HIT_LATENCY_LIMIT) fail($sformatf("hit latency %0d cycles, over the limit of %0d", max_hit_latency, HIT_LATENCY_LIMIT));
      if (max_fault_latency > FAULT_LATENCY) fail($sformatf("fault response after %0d cycles, expected %0d", max_fault_latency, FAULT_LATENCY));
      finish_run();
    endtask

    // INVALIDATION
    task test_invalidate();
      target_t     target;
      target_t     targets [$];
      target_t     kept [$];
      logic [9:0]  index;
      logic [7:0]  kept_set;
      longint      older [$];
      longint      walks_before;
      logic [63:0] status;
      logic [15:0] base_count;
      int          count;
      int          waited;

      setup_regions();
      fresh_index_mode = INDEX_COLD;
      build_hot(256, INDEX_HOT);
      prefill(1'b1);

      // UNDER TRAFFIC
      walk_delay_min = 10;
      walk_delay_max = 40;
      traffic_on(MODE_HOT, 1);
      for (int i = 0; i < 4; i++) begin
        wait_cycles(300);
        invalidate((i % 2) ? REGION_B : REGION_A, 1'b1, 1'b1);
      end
      drain();

      // LOOKUPS AFTER THE BUMP NEVER MERGE INTO OLDER WALKS
      walker_hold = 1'b1;
      targets.delete();
      for (int i = 0; i < 8; i++) begin
        targets.push_back(fresh_target((i % 2) ? EP_A1 : EP_A0, INDEX_EXACT, {1'b1, 7'($urandom), 2'(i % 4)}));
        issue_target(i % 2, targets[i], 64, 8'h01);
      end
      wait_walks(8, 400);
      wait_cycles(20);
      older.delete();
      foreach (pending[index]) older.push_back(index);
      remap_region(REGION_A);
      cfg_write_register(REG_INV_CMD, {56'd0, REGION_A});
      cfg_read_register(REG_INV_STATUS, status);
      if (!status[0]) fail("INV_STATUS.busy clear while lookups older than the invalidation wait for their walks");
      walks_before = walks_taken;
      foreach (targets[i]) issue_target(i % 2, targets[i], 64, 8'h02);
      wait_cycles(200);
      if (walks_taken - walks_before != 8)
        fail($sformatf("%0d of 8 lookups made after an invalidation sent a walk, the others merged into older walks", walks_taken - walks_before));
      cfg_read_register(REG_INV_STATUS, status);
      if (!status[0]) fail("INV_STATUS.busy fell while older lookups still wait for their walks");
      walker_hold = 1'b0;
      wait_invalidation_idle();
      foreach (older[i]) begin
        if (pending.exists(older[i])) fail("INV_STATUS.busy fell before a lookup older than the invalidation was answered");
      end
      drain();

      // A SECOND INV_CMD WAITS FOR THE FIRST
      walker_hold = 1'b1;
      for (int i = 0; i < 6; i++) issue_target(i % 2, fresh_target((i % 2) ? EP_B1 : EP_B0, INDEX_COLD, 10'd0), 64, 8'h01);
      wait_walks(6, 400);
      cfg_read_register(REG_INV_STATUS, status);
      base_count = status[31:16];
      invalidate(REGION_B, 1'b1, 1'b0);
      side_done = 1'b0;
      fork
        begin
          cfg_write_register(REG_INV_CMD, {56'd0, REGION_A});
          side_done = 1'b1;
        end
      join_none
      wait_cycles(300);
      if (side_done) fail("a second INV_CMD was acknowledged while the first invalidation waited for older lookups");
      walker_hold = 1'b0;
      waited = 0;
      while (!side_done && waited < 20000) begin
        wait_cycles(1);
        waited++;
      end
      cfg_read_register(REG_INV_STATUS, status);
      if (status[31:16] == base_count) fail("the second INV_CMD was acknowledged before the first invalidation completed");
      wait_invalidation_idle();
      drain();

      // THE OLDER WALK'S FILL LANDS AROUND A NEWER LOOKUP OF ITS PAGE
      // The fill is released at swept offsets from the newer lookup, so that it meets
      // the lookup's tag read, its merge decision and everything between.
      for (int offset = 0; offset < 14; offset++) begin
        target_t page_target;
        page_target = fresh_target(EP_A0, INDEX_COLD, 10'd0);
        walker_hold = 1'b1;
        issue_target(0, page_target, 64, 8'h01);
        wait_walks(1, 300);
        remap_region(REGION_A);
        cfg_write_register(REG_INV_CMD, {56'd0, REGION_A});
        walks_before = walks_taken;
        walk_delay_min = 0;
        walk_delay_max = 0;
        walker_hold_until = cycle + longint'(offset);
        walker_hold = 1'b0;
        issue_target(1, page_target, 64, 8'h01);
        drain();
        if (walks_taken - walks_before != 1)
          fail($sformatf("a lookup after an invalidation sent %0d walks with the older fill %0d cycles later, expected its own one", walks_taken - walks_before, offset));
        wait_invalidation_idle();
      end
      walk_delay_min = 10;
      walk_delay_max = 40;

      // A MARKED OLDER FILL AFTER THE NEWER FILL OF ITS PAGE INSTALLS NOTHING
      // The newer translation must stay, so that later lookups of the page hit.
      for (int i = 0; i < 4; i++) begin
        target_t page_target;
        page_target = fresh_target(EP_A0, INDEX_EXACT, {1'b1, 7'($urandom), 2'(i)});
        walker_hold = 1'b1;
        issue_target(0, page_target, 64, 8'h01);
        wait_walks(1, 300);
        remap_region(REGION_A);
        cfg_write_register(REG_INV_CMD, {56'd0, REGION_A});
        issue_target(1, page_target, 64, 8'h01);
        wait_walks(2, 300);
        walk_delay_min = 0;
        walk_delay_max = 0;
        fill_newest_first = 1'b1;
        drain();
        fill_newest_first = 1'b0;
        wait_invalidation_idle();
        walks_before = walks_taken;
        issue_target(0, page_target, 64, 8'h01);
        issue_target(1, page_target, 64, 8'h02);
        drain();
        if (walks_taken != walks_before)
          fail("an older fill that arrived after the invalidation replaced the newer translation of its page");
      end
      walk_delay_min = 10;
      walk_delay_max = 40;

      // THE NO-INSTALL MARK TAKES ONLY THE INVALIDATED REGION
      // Every walk entry of every slice waits for a page of a region one bit away
      // from the invalidated one, and those fills must still install. The regions
      // rotate over the entries, and the second base is the complement of the
      // first, so that each entry sees every region bit at 0 and at 1. Each slice
      // is fed from one port, so that its entries are taken in issue order.
      for (int round = 0; round < 16; round++) begin
        logic [7:0] base;
        logic [7:0] region;
        logic [7:0] first_set;
        target_t    neighbours [$];
        base = (round < 8) ? REGION_SWEEP : ~REGION_SWEEP;
        if (round % 8 == 0) begin
          for (int k = 0; k < 8; k++) begin
            region = base ^ (8'd1 << k);
            program_region(region, REGION_B_BASE, REGION_B_LENGTH, 2'd0, 16'd0, 1'b1);
            program_endpoint(EP_SWEEP + 8'(k), region, 48'd0, 4'hF, 1'b1);
          end
        end
        walker_hold = 1'b1;
        neighbours.delete();
        first_set = 8'($urandom);
        for (int entry = 0; entry < WALK_ENTRIES; entry++) begin
          for (int slice = 0; slice < 4; slice++) begin
            target = fresh_target(EP_SWEEP + 8'((entry + round) % 8), INDEX_EXACT, {first_set + 8'(entry), 2'(slice)});
            neighbours.push_back(target);
            issue_target(slice / 2, target, 64, 8'h01);
          end
        end
        wait_walks(4 * WALK_ENTRIES, 600);
        cfg_write_register(REG_INV_CMD, {56'd0, base});
        walker_hold = 1'b0;
        drain();
        wait_invalidation_idle();
        walks_before = walks_taken;
        foreach (neighbours[i]) issue_target(i % 2, neighbours[i], 64, 8'h02);
        drain();
        if (walks_taken != walks_before)
          fail($sformatf("%0d pages of regions one bit away from region %h walked again after its invalidation", walks_taken - walks_before, base));
      end

      // INVALIDATIONS WHILE A FEW PAGES ARE HAMMERED
      // Lookups that read their region just before a bump reach the slices after
      // newer ones, so older fills meet ways installed in the newer generation.
      begin
        target_t saved [$];
        saved = hot_pages;
        hot_pages.delete();
        for (int i = 0; i < 8; i++) hot_pages.push_back(fresh_target((i % 2) ? EP_A1 : EP_A0, INDEX_COLD, 10'd0));
        walk_delay_min = 2;
        walk_delay_max = 6;
        traffic_on(MODE_HOT, 1);
        for (int i = 0; i < 12; i++) begin
          wait_cycles(40 + $urandom_range(40));
          invalidate(REGION_A, 1'b1, i % 3 == 0);
        end
        drain();
        wait_invalidation_idle();
        hot_pages = saved;
        walk_delay_min = 10;
        walk_delay_max = 40;
      end

      // GENERATION WRAP FROM 0xFFFF WITH WALKS PENDING
      // Region B still holds entries of generation 0 from an older page table, which
      // only the scrub keeps from matching again.
      cfg_write_register(REG_TEST_CTRL, 64'd1);
      program_region(REGION_B, REGION_B_BASE, REGION_B_LENGTH, 2'd0, 16'hFFFF, 1'b1);
      cfg_write_register(REG_TEST_CTRL, 64'd0);
      cfg_check(REG_REGION + 16'(REGION_B) * 16'd16 + 16'd8);
      foreach (hot_pages[i]) begin
        if (ep_now[hot_pages[i].endpoint][55:48] == REGION_B) issue_target(i % 2, hot_pages[i], 64, 8'h01);
      end
      drain();

      // region A pages in sets of their own
      // The scrub must leave them alone. Set 0 of each slice is among them, since
      // the scrub's set counter wraps to it after the last set.
      kept.delete();
      index = 10'($urandom);
      for (int i = 0; i < 16; i++) begin
        kept_set = (i < 4) ? 8'd0 : {1'b0, index[6:0] + 7'(9 * i)};
        kept.push_back(fresh_target((i % 2) ? EP_A1 : EP_A0, INDEX_EXACT, {kept_set, 2'(i)}));
        issue_target(i % 2, kept[i], 64, 8'h01);
      end
      drain();
      walker_hold_until = cycle + 400;
      for (int i = 0; i < 6; i++) issue_target(i % 2, fresh_target((i % 2) ? EP_B1 : EP_B0, INDEX_COLD, 10'd0), 64, 8'h01);
      wait_walks(6, 300);
      older.delete();
      foreach (pending[index]) older.push_back(index);
      wrap_seen = 1'b0;
      invalidate(REGION_B, 1'b1, 1'b1);
      foreach (older[i]) begin
        if (pending.exists(older[i])) fail("the wrap completed before a lookup older than it was answered");
      end
      cfg_check(REG_REGION + 16'(REGION_B) * 16'd16 + 16'd8);
      $display("invalidate: wrap scrub %0s in INV_STATUS", wrap_seen ? "seen" : "not seen");
      walks_before = walks_taken;
      foreach (kept[i]) issue_target(i % 2, kept[i], 64, 8'h02);
      drain();
      if (walks_taken != walks_before)
        fail($sformatf("%0d of %0d pages of region A walked after the wrap of region B, the scrub cleared them", walks_taken - walks_before, kept.size()));
      walks_before = walks_taken;
      count = 0;
      foreach (hot_pages[i]) begin
        if (ep_now[hot_pages[i].endpoint][55:48] == REGION_B) begin
          issue_target(count % 2, hot_pages[i], 64, 8'h01);
          count++;
        end
      end
      drain();
      if (walks_taken - walks_before != count)
        fail($sformatf("%0d of %0d pages of the region walked after the wrap, the others hit entries that survived it", walks_taken - walks_before, count));

      // GENERATION 0xFFFE, ONE PLAIN BUMP, THEN THE WRAP
      cfg_write_register(REG_TEST_CTRL, 64'd1);
      program_region(REGION_A, REGION_A_BASE, REGION_A_LENGTH, 2'd0, 16'hFFFE, 1'b1);
      cfg_write_register(REG_TEST_CTRL, 64'd0);
      traffic_on(MODE_HOT, 1);
      wait_cycles(200);
      invalidate(REGION_A, 1'b1, 1'b1);
      cfg_check(REG_REGION + 16'(REGION_A) * 16'd16 + 16'd8);
      wait_cycles(200);
      drain();
      invalidate(REGION_A, 1'b1, 1'b1);
      cfg_check(REG_REGION + 16'(REGION_A) * 16'd16 + 16'd8);
      walks_before = walks_taken;
      count = 0;
      foreach (hot_pages[i]) begin
        if (ep_now[hot_pages[i].endpoint][55:48] == REGION_A) begin
          issue_target(count % 2, hot_pages[i], 64, 8'h01);
          count++;
        end
      end
      drain();
      if (walks_taken - walks_before != count)
        fail($sformatf("%0d of %0d pages walked after the second wrap", walks_taken - walks_before, count));
      finish_run();
    endtask

    // MISSES, MERGES AND FILLS
    task test_miss();
      target_t     targets [$];
      target_t     target;
      page_key_t   key;
      request_t    request;
      longint      walks_before;
      longint      fresh_before;
      longint      responses_before;
      string       low_entries;
      logic [63:0] data;
      logic [63:0] page_base;
      logic [7:0]  access;
      logic [7:0]  sized [3];
      logic [5:0]  id;
      logic [9:0]  index;
      int          low_count;
      int          waited;
      int          shift;
      int          choice;

      setup_regions();
      setup_sizes();

      // WALKER HELD BACK UNTIL EVERY QUEUE IS FULL
      fresh_index_mode = INDEX_ANY;
      credits[0] = 200;
      credits[1] = 200;
      walks_before = walks_taken;
      fresh_before = fresh_issued;
      responses_before = response_count[0] + response_count[1];
      walker_stop_walks = 1'b1;
      traffic_on(MODE_FRESH, 1);
      low_count = 0;
      waited = 0;
      while (low_count < 64) begin
        wait_cycles(1);
        waited++;
        low_count = (bus.req_ready == 2'b00) ? low_count + 1 : 0;
        if (waited > 4000) begin
          fail("request ports still ready 4000 cycles after the walker stopped taking walks");
          break;
        end
      end
      if (response_count[0] + response_count[1] != responses_before) fail("a miss was answered while the walker took no walks");
      $display("miss: %0d requests accepted before both ports stalled", pending.num());
      traffic_off();
      drain();
      if (walks_taken - walks_before != fresh_issued - fresh_before)
        fail($sformatf("%0d walks for %0d requests to distinct pages", walks_taken - walks_before, fresh_issued - fresh_before));
      credits[0] = 64;
      credits[1] = 64;

      // 64 REQUESTS TO ONE PENDING PAGE, READ ONLY, READS AND WRITES MERGED
      target = fresh_target(EP_A0, INDEX_ANY, 10'd0);
      key = page_key_of(target.endpoint, target.page);
      page_override[key_index(key)] = '{40'(random64()), 16'hA5C1, 8'h00};
      walker_hold = 1'b1;
      walks_before = walks_taken;
      responses_before = response_count[0] + response_count[1];
      for (int i = 0; i < 64; i++) begin
        case (i % 4)
          0:       access = 8'h01;
          1:       access = 8'h02;
          2:       access = 8'h91;
          default: access = 8'h05;
        endcase
        issue_target(i % 2, target, 512, access);
      end
      wait_cycles(400);
      if (walks_taken - walks_before != 1) fail($sformatf("64 requests to one page sent %0d walks before its fill", walks_taken - walks_before));
      if (response_count[0] + response_count[1] != responses_before) fail("a request was answered before the fill of its page");
      drain();
      if (walks_taken - walks_before != 1) fail($sformatf("64 requests to one page sent %0d walks", walks_taken - walks_before));

      // FILLS THAT NAME NO PENDING WALK
      wait_cycles(20);
      for (int slice = 0; slice < 4; slice++) begin
        spurious_fills.push_back(spurious_fill({2'(slice), 4'd0}));
        spurious_fills.push_back(spurious_fill({2'(slice), 4'd5}));
        spurious_fills.push_back(spurious_fill({2'(slice), 4'd11}));
        spurious_fills.push_back(spurious_fill({2'(slice), 4'd15}));
      end
      drain();
      walker_hold = 1'b1;
      issue_target(0, fresh_target(EP_B0, INDEX_ANY, 10'd0), 64, 8'h01);
      wait_walks(1, 300);
      id = walks[0].id;
      spurious_fills.push_back(spurious_fill(id ^ 6'h01));
      spurious_fills.push_back(spurious_fill(id ^ 6'h10));
      wait_cycles(60);
      if (pending.num() != 1) fail("a fill naming another entry answered a request whose walk is pending");
      drain();
      cfg_read_register(REG_FILL_DROPPED, data);
      if (data != 64'(fills_dropped_expected)) fail($sformatf("FILL_DROPPED reads %0d, %0d fills named no pending walk", data, fills_dropped_expected));

      // A FILL FOR A WALK THE WALKER HAS NOT TAKEN YET
      walker_stop_walks = 1'b1;
      issue_target(0, fresh_target(EP_B0, INDEX_ANY, 10'd0), 64, 8'h01);
      waited = 0;
      while (!bus.miss_valid && waited < 300) begin
        wait_cycles(1);
        waited++;
      end
      if (!bus.miss_valid) fail("no walk appeared on miss_ for a miss");
      spurious_fills.push_back(spurious_fill(bus.miss_id));
      waited = 0;
      while ((spurious_fills.size() > 0 || fill_presenting) && waited < 300) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(30);
      if (pending.num() != 1) fail("a fill for a walk that the walker had not taken answered its request");
      drain();
      cfg_read_register(REG_FILL_DROPPED, data);
      if (data != 64'(fills_dropped_expected)) fail($sformatf("FILL_DROPPED reads %0d, %0d fills named no taken walk", data, fills_dropped_expected));

      // A STRAY FILL ONE EDGE BEFORE ITS WALK IS TAKEN
      // The stray is judged at the edge of the walk's handshake. It must be
      // dropped alone, and the walk's own fill must answer the request.
      walker_stop_walks = 1'b1;
      issue_target(0, fresh_target(EP_B0, INDEX_ANY, 10'd0), 64, 8'h01);
      waited = 0;
      while (!bus.miss_valid && waited < 300) begin
        wait_cycles(1);
        waited++;
      end
      if (!bus.miss_valid) fail("no walk appeared on miss_ for a miss");
      walks_before = walks_taken;
      spurious_fills.push_back(spurious_fill(bus.miss_id));
      walks_after_next_fill = 1'b1;
      waited = 0;
      while (walks_taken == walks_before && waited < 300) begin
        wait_cycles(1);
        waited++;
      end
      if (walks_taken == walks_before) fail("the walk was not taken after the stray fill");
      else if (walk_taken_cycle != fill_taken_cycle + 1)
        fail($sformatf("walk taken %0d cycles after the stray fill, the case needs exactly one", walk_taken_cycle - fill_taken_cycle));
      drain();
      if (pending.num() != 0) fail("a stray fill taken one edge before its walk's handshake lost the walk's own fill");
      cfg_read_register(REG_FILL_DROPPED, data);
      if (data != 64'(fills_dropped_expected)) fail($sformatf("FILL_DROPPED reads %0d after a stray fill one edge before its walk, %0d expected", data, fills_dropped_expected));

      // LOOKUPS OF ONE PAGE STREAMED ACROSS ITS FILL
      // Every lookup before the write slot merges and every later one hits, so each
      // page takes exactly one walk whatever the fill's delay.
      for (int round = 0; round < 6; round++) begin
        target = fresh_target(round % 2 ? EP_B1 : EP_A1, INDEX_ANY, 10'd0);
        walk_delay_min = 8 + 6 * round;
        walk_delay_max = walk_delay_min;
        walks_before = walks_taken;
        for (int i = 0; i < 48; i++) issue_target(i % 2, target, 64, 8'h01);
        drain();
        if (walks_taken - walks_before != 1)
          fail($sformatf("48 lookups of one page across its fill after %0d cycles sent %0d walks", walk_delay_min, walks_taken - walks_before));
      end
      walk_delay_min = 4;
      walk_delay_max = 24;

      // FILLS IN ANY ORDER
      // two pages per slice, so that every walk fits the walk entries while held
      walker_hold = 1'b1;
      for (int i = 0; i < 16; i++) issue_target(i % 2, fresh_target((i % 2) ? EP_B1 : EP_A0, INDEX_EXACT, {8'($urandom), 2'(i % 4)}), 64, 8'h01);
      wait_walks(16, 600);
      walk_delay_min = 0;
      walk_delay_max = 0;
      drain();
      walk_delay_min = 4;
      walk_delay_max = 24;

      // FILL BESIDE A VALID PARTNER WAY, THEN HITS ON THE PARTNER
      same_set_targets(EP_A0, 6, targets);
      walks_before = walks_taken;
      issue_target(0, targets[0], 64, 8'h01);
      drain();
      issue_target(1, targets[1], 64, 8'h01);
      drain();
      issue_set(0, targets[0], 2, 8'h01);
      issue_set(1, targets[0], 2, 8'h01);
      drain();
      issue_target(0, targets[2], 64, 8'h01);
      drain();
      issue_target(1, targets[3], 64, 8'h01);
      drain();
      for (int i = 0; i < 8; i++) issue_target(i % 2, targets[i % 4], 64, 8'h01);
      drain();
      if (walks_taken - walks_before != 4) fail($sformatf("four pages of one set sent %0d walks", walks_taken - walks_before));
      issue_target(0, targets[4], 64, 8'h01);
      drain();
      walker_hold = 1'b1;
      walks_before = walks_taken;
      for (int k = 0; k < 4; k++) issue_target(k % 2, targets[k], 64, 8'h01);
      wait_cycles(150);
      if (walks_taken - walks_before != 1)
        fail($sformatf("after a fifth page filled a full set, %0d of its four older pages missed", walks_taken - walks_before));
      drain();

      // the round-robin counter has moved on, so a sixth page leaves the fifth in place
      issue_target(0, targets[5], 64, 8'h01);
      drain();
      walks_before = walks_taken;
      issue_target(1, targets[4], 64, 8'h01);
      issue_target(0, targets[5], 64, 8'h01);
      drain();
      if (walks_taken != walks_before)
        fail($sformatf("the fifth and sixth pages of a full set took %0d walks, the victim counter did not advance", walks_taken - walks_before));
      for (int i = 0; i < 12; i++) issue_target(i % 2, targets[i % 6], 64, 8'h01);
      drain();

      // BACK-TO-BACK LOOKUPS OF ONE SET AROUND A FILL
      same_set_targets(EP_B1, 8, targets);
      for (int k = 0; k < 4; k++) begin
        issue_target(k % 2, targets[k], 64, 8'h01);
        drain();
      end
      walk_delay_min = 3;
      walk_delay_max = 12;
      for (int round = 0; round < 4; round++) begin
        issue_target(0, targets[4 + round], 64, 8'h01);
        for (int i = 0; i < 120; i++) begin
          issue_target(0, targets[i % 4], 64, 8'h01);
          issue_target(1, targets[3 - (i % 4)], 64, 8'h01);
        end
        drain();
      end

      // FAULTS AMONG HITS, AND FILLS ANSWERING MANY MERGED REQUESTS WHILE HITS STREAM
      build_hot(64, INDEX_HOT);
      prefill(1'b0);
      targets.delete();
      targets.push_back(fresh_target(EP_A1, INDEX_ANY, 10'd0));
      targets.push_back(fresh_target(EP_B0, INDEX_ANY, 10'd0));
      walk_delay_min = 80;
      walk_delay_max = 120;
      for (int i = 0; i < 600; i++) begin
        for (int port = 0; port < 2; port++) begin
          choice = $urandom_range(99);
          if (i < 100 && choice < 30) issue_target(port, targets[0], 64, 8'h01);
          else if (i >= 300 && i < 400 && choice < 30) issue_target(port, targets[1], 64, 8'h02);
          else if (choice < 45) issue(port, fault_request($urandom_range(4)));
          else issue(port, hot_request());
        end
      end
      drain();
      walk_delay_min = 4;
      walk_delay_max = 24;

      // A FILL ANSWERS ONE PORT WHILE THAT PORT STREAMS HITS AND FAULTS
      // The answers come on top of a full stream of responses from every slice and
      // the fault queue, so the slice's queue of that port backs up and answers
      // must wait for room. Ten merged requests leave enough request slots for
      // lookups to flow into that slice at full rate.
      walk_delay_min = 30;
      walk_delay_max = 30;
      for (int slice = 0; slice < 4; slice++) begin
        for (int port = 0; port < 2; port++) begin
          target = fresh_target(EP_A1, INDEX_EXACT, {8'($urandom), 2'(slice)});
          for (int i = 0; i < 10; i++) issue_target(port, target, 64, 8'h01);
          for (int i = 0; i < 200; i++) begin
            if ($urandom_range(4) == 0) issue(port, fault_request($urandom_range(4)));
            else issue(port, hot_request());
          end
          for (int i = 0; i < 60; i++) issue(1 - port, hot_request());
          drain();
        end
      end
      walk_delay_min = 4;
      walk_delay_max = 24;

      // FOUR SLICES' FILLS ANSWER ONE PORT TOGETHER WHILE FAULTS STREAM
      // Every slice's queue of the transmit port and its fault queue back up
      // at once, so the return arbiter passes through every requester in turn.
      for (int round = 0; round < 4; round++) begin
        walk_delay_min = 2;
        walk_delay_max = 2;
        walker_hold = 1'b1;
        for (int slice = 0; slice < 4; slice++) begin
          target = fresh_target(EP_A1, INDEX_EXACT, {8'($urandom), 2'(slice)});
          for (int i = 0; i < 10; i++) issue_target(0, target, 64, 8'h01);
        end
        wait_walks(4, 600);
        for (int i = 0; i < 30 + 3 * round; i++) issue(0, fault_request($urandom_range(4)));
        walker_hold = 1'b0;
        drain();
      end
      walk_delay_min = 4;
      walk_delay_max = 24;

      // A FULL QUEUE OF ONE SLICE MEETS ITS OWN FILL ANSWERS
      // Three slices answer eleven merged requests each on one port, which keeps
      // that port's return arbiter busy. Hits then back up the fourth slice's
      // queue of the port until the port stalls, and only then does its own fill
      // of eleven merged requests arrive. Those answers must wait for room.
      walk_delay_min = 0;
      walk_delay_max = 0;
      for (int round = 0; round < 8; round++) begin
        target_t merged [4];
        target_t cached [$];
        int      port;
        int      full;
        int      stalled;
        port = round % 2;
        full = (round / 2 + 2) % 4;
        cached.delete();
        for (int i = 0; i < 8; i++) begin
          cached.push_back(fresh_target(EP_B0, INDEX_EXACT, {8'($urandom), 2'(full)}));
          issue_target(port, cached[i], 64, 8'h01);
        end
        drain();
        walker_hold = 1'b1;
        for (int slice = 0; slice < 4; slice++) begin
          merged[slice] = fresh_target(EP_A1, INDEX_EXACT, {8'($urandom), 2'(slice)});
          for (int i = 0; i < 11; i++) issue_target(port, merged[slice], 64, 8'h01);
        end
        wait_walks(4, 600);
        wait_port_issued(port, 600);
        wait_cycles(20);
        for (int slice = 0; slice < 4; slice++) begin
          if (slice != full) release_fill(merged[slice]);
        end
        for (int i = 0; i < 48; i++) begin
          if (i % 6 == 5) issue(port, fault_request($urandom_range(4)));
          else issue_target(port, cached[$urandom_range(7)], 64, 8'h01);
        end
        stalled = 0;
        waited = 0;
        while (stalled < 4 && waited < 400) begin
          wait_cycles(1);
          waited++;
          stalled = (holding[port] && !bus.req_ready[port]) ? stalled + 1 : 0;
        end
        if (stalled < 4) fail($sformatf("%s hits to slice %0d never stalled the port while three slices answered fills", port_name(port), full));
        release_fill(merged[full]);
        drain();
      end
      walk_delay_min = 4;
      walk_delay_max = 24;

      // AN ENTRY WHOSE REQUESTS SIT IN THE LOWEST REQUEST SLOTS
      // Walk entries and request slots are both taken lowest first. Entry 0
      // takes slots 0 to 2 and entries 1 to 13 take the rest. Entry 0 is then
      // answered and taken again with slot 0, so entry 14 gets its page's two
      // requests in slots 1 and 2. Both must be answered before it is freed.
      walk_delay_min = 0;
      walk_delay_max = 0;
      low_entries = "";
      for (int slice = 0; slice < 4; slice++) begin
        target_t early;
        target_t late;
        int      entry;
        walker_hold = 1'b1;
        early = fresh_target(EP_A0, INDEX_EXACT, {8'($urandom), 2'(slice)});
        for (int i = 0; i < 3; i++) issue_target(0, early, 64, 8'h01);
        for (int i = 1; i < WALK_ENTRIES - 2; i++) issue_target(0, fresh_target(EP_A0, INDEX_EXACT, {8'($urandom), 2'(slice)}), 64, 8'h01);
        wait_walks(WALK_ENTRIES - 2, 600);
        release_fill(early);
        waited = 0;
        while (pending_count[0] > WALK_ENTRIES - 3 && waited < 300) begin
          wait_cycles(1);
          waited++;
        end
        if (pending_count[0] > WALK_ENTRIES - 3) fail("the three requests of one page were not answered after its fill");
        issue_target(0, fresh_target(EP_A0, INDEX_EXACT, {8'($urandom), 2'(slice)}), 64, 8'h01);
        late = fresh_target(EP_A0, INDEX_EXACT, {8'($urandom), 2'(slice)});
        issue_target(0, late, 64, 8'h01);
        issue_target(0, late, 64, 8'h02);
        wait_walks(WALK_ENTRIES - 1, 600);
        wait_port_issued(0, 600);
        wait_cycles(30);
        entry = walk_entry_of(late);
        responses_before = response_count[0];
        release_fill(late);
        wait_cycles(80);
        if (response_count[0] - responses_before != 2)
          fail($sformatf("a fill of entry %0d in slice %0d answered %0d of its two merged requests", entry, slice, response_count[0] - responses_before));
        drain();
        low_entries = {low_entries, $sformatf(" %0d", entry)};
      end
      $display("miss: pages in the lowest request slots took entries%s", low_entries);
      walk_delay_min = 4;
      walk_delay_max = 24;

      // EVERY WALK ENTRY INSTALLS A 1 GIB PAGE
      // Pages of 4 KiB take the lower entries of each slice first, so that the
      // large page of round N is walked from entry N. They use other sets, so
      // they never evict it.
      for (int round = 0; round < WALK_ENTRIES; round++) begin
        target_t large_pages [$];
        large_pages.delete();
        for (int slice = 0; slice < 4; slice++) large_pages.push_back(fresh_target(EP_E, INDEX_EXACT, {8'($urandom), 2'(slice)}));
        walker_hold = 1'b1;
        for (int entry = 0; entry < round; entry++) begin
          for (int slice = 0; slice < 4; slice++) begin
            index = page_index(ep_now[EP_E][55:48], large_pages[slice].page);
            index[9:2] = index[9:2] + 8'(1 + entry);
            issue_target(slice / 2, fresh_target(EP_B0, INDEX_EXACT, index), 64, 8'h01);
          end
        end
        wait_walks(4 * round, 600);
        foreach (large_pages[slice]) issue_target(slice / 2, large_pages[slice], 4096, 8'h01);
        wait_walks(4 * round + 4, 300);
        walker_hold = 1'b0;
        drain();
        walks_before = walks_taken;
        foreach (large_pages[i]) issue_target(i % 2, large_pages[i], 4096, 8'h02);
        drain();
        if (walks_taken != walks_before)
          fail($sformatf("%0d of four 1 GiB pages walked from entry %0d missed right after their fill", walks_taken - walks_before, round));
      end

      // MISS QUEUES KEPT FULL, MERGES AND FILLS IN ANY ORDER
      // Long and scattered walk delays keep nearly every walk entry taken and
      // free the entries and request slots out of order. Walker faults answer at
      // once, so that several entries answer together.
      walk_delay_min = 150;
      walk_delay_max = 500;
      map_fault_percent = 25;
      for (int i = 0; i < 1000; i++) begin
        target = fresh_target((i % 2) ? EP_B0 : EP_A0, INDEX_ANY, 10'd0);
        choice = ($urandom_range(9) == 0) ? 1 : 0;
        for (int j = 0; j <= choice; j++) issue_target((i + j) % 2, target, 64, 8'h01);
      end
      drain();
      map_fault_percent = 0;
      walk_delay_min = 4;
      walk_delay_max = 24;

      // PAGES ABOVE 4 KIB WITH UNALIGNED OFFSETS
      // Every page has a set of its own, so the second round must hit throughout.
      sized = '{EP_C, EP_D, EP_E};
      targets.delete();
      index = 10'($urandom);
      foreach (sized[i]) begin
        for (int j = 0; j < 6; j++) begin
          targets.push_back(fresh_target(sized[i], INDEX_EXACT, index));
          index = index + 10'd41;
        end
      end
      walk_delay_min = 5;
      walk_delay_max = 40;
      for (int round = 0; round < 2; round++) begin
        walks_before = walks_taken;
        foreach (targets[i]) begin
          for (int j = 0; j < 6; j++) issue_target((i + j) % 2, targets[i], 4096, 8'h01 << $urandom_range(3));
        end
        drain();
        if (walks_taken - walks_before != ((round == 0) ? targets.size() : 0))
          fail($sformatf("%0d pages of 64 KiB, 2 MiB and 1 GiB took %0d walks in round %0d", targets.size(), walks_taken - walks_before, round));
      end

      // PAGE BOUNDARIES OF EVERY SIZE
      sized = '{EP_C, EP_D, EP_E};
      for (int i = 0; i < 4; i++) begin
        target = fresh_target((i == 3) ? EP_A0 : sized[i], INDEX_ANY, 10'd0);
        shift = page_shift(rg_now[ep_now[target.endpoint][55:48]][117:116]);
        page_base = 64'(target.page) << shift;
        request = request_at(target.endpoint, page_base + (64'd1 << shift) - 64'd8, 32, 8'h01);
        expect_code(request, FAULT_PAGE_CROSS);
        issue(0, request);
        request = request_at(target.endpoint, page_base + (64'd1 << shift) - 64'd32, 32, 8'h01);
        expect_code(request, FAULT_NONE);
        issue(1, request);
        if (shift > 12) begin
          request = request_at(target.endpoint, page_base + 64'h3000 - 64'd8, 32, 8'h02);
          expect_code(request, FAULT_NONE);
          issue(0, request);
        end
        drain();
      end

      // EVERY FAULT CODE AND THEIR PRIORITY
      target = fresh_target(EP_A0, INDEX_ANY, 10'd0);
      request = request_for_page(EP_A0, target.page, 64, 8'h01);
      request.endpoint = EP_UNSET;
      expect_code(request, FAULT_ENDPOINT);
      issue(0, request);
      request.endpoint = EP_NOREGION;
      request.access = 8'h02;
      request.length = 16'd0;
      expect_code(request, FAULT_REGION);
      issue(1, request);
      request = request_at(EP_READ, 64'(target.page) << 12, 0, 8'h02);
      expect_code(request, FAULT_PERMISSION);
      issue(0, request);
      request = request_at(EP_READ, 64'(target.page) << 12, 8, 8'hF1);
      expect_code(request, FAULT_NONE);
      issue(1, request);
      request = request_at(EP_A0, 64'(target.page) << 12, 0, 8'h01);
      expect_code(request, FAULT_BOUNDS);
      issue(0, request);
      request = '{EP_HIGH, 48'h0000_0000_2000, 16'd8, 8'h01};
      expect_code(request, FAULT_BOUNDS);
      issue(1, request);
      request = request_at(EP_A0, {12'd0, REGION_A_BASE} + {16'd0, REGION_A_LENGTH} - 64'd8, 16, 8'h01);
      expect_code(request, FAULT_BOUNDS);
      issue(0, request);
      request = request_at(EP_A0, {12'd0, REGION_A_BASE} + {16'd0, REGION_A_LENGTH} - 64'd8, 8, 8'h01);
      expect_code(request, FAULT_NONE);
      issue(1, request);
      request = '{EP_F, 48'h0000_0010_0000, 16'd8, 8'h01};
      expect_code(request, FAULT_BOUNDS);
      issue(0, request);
      request = '{EP_F, 48'h0000_000F_FFF8, 16'd8, 8'h01};
      expect_code(request, FAULT_NONE);
      issue(1, request);
      drain();

      // PAGE PERMISSIONS AND WALKER FAULTS, NEVER INSTALLED
      target = fresh_target(EP_B0, INDEX_ANY, 10'd0);
      page_override[key_index(page_key_of(EP_B0, target.page))] = '{40'(random64()), 16'h7E50, 8'h00};
      walks_before = walks_taken;
      request = request_for_page(EP_B0, target.page, 64, 8'h01);
      expect_code(request, FAULT_PAGE_PERM);
      issue_alone(0, request);
      request.access = 8'hF0;
      expect_code(request, FAULT_NONE);
      issue_alone(1, request);
      request.access = 8'h08;
      issue_alone(0, request);
      if (walks_taken - walks_before != 1) fail($sformatf("a page with no permissions walked %0d times, it must stay installed", walks_taken - walks_before));
      foreach (sized[i]) begin
        target = fresh_target(EP_A1, INDEX_ANY, 10'd0);
        page_override[key_index(page_key_of(EP_A1, target.page))] = '{40'd0, 16'd0, (i == 0) ? 8'h10 : (i == 1) ? 8'h3C : 8'hFF};
        walks_before = walks_taken;
        request = request_for_page(EP_A1, target.page, 64, 8'h01);
        issue_alone(i % 2, request);
        issue_alone(1 - i % 2, request);
        if (walks_taken - walks_before != 2) fail($sformatf("a faulting page walked %0d times for two requests, a fault is never installed", walks_taken - walks_before));
      end
      finish_run();
    endtask

    task side_access(bit write, logic [15:0] address, logic [63:0] data);
      side_done = 1'b0;
      side_acked = 1'b0;
      fork
        begin
          cfg_access(write, address, data, side_data, side_acked);
          side_done = 1'b1;
        end
      join_none
    endtask

    task wait_side(int limit);
      int waited;
      waited = 0;
      while (!side_done) begin
        @(negedge bus.cfg_clk);
        waited++;
        if (waited > limit) begin
          abort_run("register access never finished");
          return;
        end
      end
    endtask

    // cfg_rst_n asserted the given number of cfg_clk cycles into an access, for exactly
    // its minimum length, at a phase clear of both cfg_clk edges
    task cut_access(bit write, logic [15:0] address, logic [63:0] data, int step);
      real offset;
      side_access(write, address, data);
      @(posedge bus.cfg_req);
      offset = 0.4 + 1.8 * real'($urandom_range(1000)) / 1000.0;
      if ($urandom_range(1)) offset = offset + 2.5;
      #(real'(step) * CFG_PERIOD_NS + offset);
      assert_cfg_reset();
      #(4.0 * CFG_PERIOD_NS);
      bus.cfg_rst_n = 1'b1;
      wait_side(100);
    endtask

    task test_reset();
      logic [63:0] data;
      logic [63:0] old_value;
      logic [63:0] new_value;
      logic [63:0] entries [2];
      logic [15:0] address;
      target_t     target;
      real         offset;

      cycle_limit = 300000;
      setup_regions();
      fresh_index_mode = INDEX_COLD;
      build_hot(256, INDEX_HOT);
      prefill(1'b1);

      // RST_N ALONE IN MID-TRAFFIC, SLICES 2 AND 3 IDLE
      // The walker forgets its page table at rst_n, so a tag that survived the
      // reset would return an old frame.
      slice_mask = 3;
      traffic_on(MODE_SLICE, 1);
      dma_period = 1;
      walk_delay_min = 10;
      walk_delay_max = 60;
      wait_cycles(400 + $urandom_range(50));
      clk_reset_pulse(4);
      spurious_fills.push_back(spurious_fill(6'h05));
      wait_clk_ready(INIT_LIMIT + 20);
      wait_cycles(50);
      dma_period = 0;
      drain();
      check_counters();
      setup_regions();
      prefill(1'b1);

      // CFG_RST_N ALONE IN MID-TRAFFIC
      traffic_on(MODE_HOT, 1);
      wait_cycles(200 + $urandom_range(20));
      cfg_reset_pulse(4);
      cfg_check_list('{REG_ID, REG_ENDPOINT + 16'(EP_A0) * 16'd8, REG_GATE_HOLDOFF});
      wait_cycles(200);
      drain();
      check_counters();

      // CFG_RST_N WHILE AN INVALIDATION RUNS
      walker_hold = 1'b1;
      for (int i = 0; i < 4; i++) issue_target(i % 2, fresh_target((i % 2) ? EP_A1 : EP_A0, INDEX_COLD, 10'd0), 64, 8'h01);
      wait_walks(4, 400);
      remap_region(REGION_A);
      cfg_write_register(REG_INV_CMD, {56'd0, REGION_A});
      cfg_reset_pulse(4);
      walker_hold = 1'b0;
      wait_invalidation_idle();
      drain();

      // CFG_RST_N CUTS AN INV_CMD THAT WAITS FOR THE RUNNING ONE
      // The clk side has taken the second write, so it is done in full but never
      // acknowledged, and the port takes nothing new until that side is idle.
      walker_hold = 1'b1;
      for (int i = 0; i < 4; i++) issue_target(i % 2, fresh_target((i % 2) ? EP_A1 : EP_A0, INDEX_COLD, 10'd0), 64, 8'h01);
      wait_walks(4, 400);
      remap_region(REGION_A);
      cfg_write_register(REG_INV_CMD, {56'd0, REGION_A});
      side_access(1'b1, REG_INV_CMD, {56'd0, REGION_B});
      wait_cycles(120);
      cfg_reset_pulse(4);
      wait_side(100);
      if (side_acked) fail("an INV_CMD that waited for the running invalidation was acknowledged across cfg_rst_n");
      invalidation_started(REGION_B);
      wait_cycles(100);
      walker_hold = 1'b0;
      wait_invalidation_idle();
      cfg_check(REG_REGION + 16'(REGION_B) * 16'd16 + 16'd8);
      drain();

      // CFG_RST_N SWEPT OVER A REGISTER WRITE, A TABLE WRITE AND A READ
      for (int step = 0; step < 14; step++) begin
        old_value = {56'd0, gate_holdoff};
        new_value = {56'd0, gate_holdoff ^ 8'(1 + $urandom_range(254))};
        cut_access(1'b1, REG_GATE_HOLDOFF, new_value, step);
        cfg_check(REG_ID);
        cfg_read_register(REG_GATE_HOLDOFF, data);
        if (data == new_value) gate_holdoff = new_value[7:0];
        else if (data != old_value) fail($sformatf("a cut write left GATE_HOLDOFF at %h, neither %h nor %h", data, old_value, new_value));
      end

      address = REG_ENDPOINT + 16'(EP_SPARE) * 16'd8;
      entries[0] = {1'b1, 3'd0, 4'hF, REGION_A, 48'h0000_0000_0000};
      entries[1] = {1'b1, 3'd0, 4'h3, REGION_B, 48'h0000_0001_0000};
      cfg_write_register(address, entries[0]);
      for (int step = 0; step < 14; step++) begin
        old_value = ep_now[EP_SPARE];
        new_value = (old_value == entries[0]) ? entries[1] : entries[0];
        cut_access(1'b1, address, new_value, step);
        cfg_check(REG_ID);
        cfg_read_register(address, data);
        if (data != old_value && data != new_value) fail($sformatf("a cut endpoint write left %h, neither %h nor %h", data, old_value, new_value));
        ep_now[EP_SPARE] = data;
        history_commit(TABLE_ENDPOINT, EP_SPARE, {64'd0, data});
        // both table copies must hold what the transmit copy reads back
        target = fresh_target(EP_SPARE, INDEX_ANY, 10'd0);
        issue_target(0, target, 64, 8'h01);
        issue_target(1, target, 64, 8'h01);
        drain();
      end

      for (int step = 0; step < 14; step++) begin
        cut_access(1'b0, REG_REGION + 16'(REGION_A) * 16'd16 + 16'd8, 64'd0, step);
        if (side_acked && side_data != rg_now[REGION_A][127:64]) fail("REGION_HI read wrong data before its cut");
        cfg_check(REG_ID);
      end

      // RST_N SWEPT OVER A REGISTER READ AND A REGISTER WRITE
      for (int step = 0; step < 14; step++) begin
        if (step < 11) side_access(1'b0, REG_ID, 64'd0);
        else side_access(1'b1, REG_GATE_HOLDOFF, 64'h0000_0000_0000_00C3);
        @(posedge bus.cfg_req);
        offset = 0.4 + 4.2 * real'($urandom_range(1000)) / 1000.0;
        #(real'(step) * CFG_PERIOD_NS + offset);
        assert_clk_reset();
        #(4.0 * period_ns);
        @(posedge bus.clk);
        #(0.3 * period_ns);
        bus.rst_n = 1'b1;
        wait_side(2000);
        if (!side_acked) fail("a register access pending during rst_n was not answered");
        else if (step < 11 && side_data != ID_VALUE) fail($sformatf("ID read across rst_n returned %h", side_data));
        wait_clk_ready(INIT_LIMIT + 20);
        if (step >= 11) begin
          cfg_read_register(REG_GATE_HOLDOFF, data);
          if (data != 64'hC3 && data != 64'h4) fail($sformatf("a write pending during rst_n left GATE_HOLDOFF at %h", data));
          gate_holdoff = data[7:0];
        end
      end

      // RST_N IN TEST_MODE
      // The synchronizer is bypassed, so the release reaches the reset registers
      // two edges sooner than in functional mode.
      begin
        longint functional_delay;
        clk_reset_pulse(4);
        wait_clk_ready(INIT_LIMIT + 20);
        functional_delay = init_delay;
        bus.test_mode = 1'b1;
        init_edges = INIT_EDGES - 2;
        clk_reset_pulse(4);
        wait_clk_ready(INIT_LIMIT + 20);
        if (init_delay != functional_delay - 2)
          fail($sformatf("tx_req_ready rose %0d cycles after rst_n in test_mode and %0d in functional mode", init_delay, functional_delay));
        bus.test_mode = 1'b0;
        init_edges = INIT_EDGES;
        wait_cycles(4);
      end

      // BOTH RESETS TOGETHER FROM A RANDOM START
      for (int round = 0; round < 3; round++) begin
        setup_regions();
        traffic_on(MODE_MIX, 1);
        dma_period = 1 + $urandom_range(1);
        side_access(1'b0, REG_ID, 64'd0);
        wait_cycles(5 + $urandom_range(60));
        fork
          clk_reset_pulse(4);
          cfg_reset_pulse(4);
        join
        cfg_check(REG_ID);
        wait_side(100);
        wait_clk_ready(INIT_LIMIT + 20);
        wait_cycles(100);
        dma_period = 0;
        drain();
        check_counters();
      end
      finish_run();
    endtask

    // REGISTERS
    task test_register();
      real         saved_period_ns;
      real         saved_high_ns;
      logic [63:0] data;
      logic [63:0] value;
      logic [7:0]  entries [$];
      logic [15:0] unlisted [$];
      logic [15:0] addresses [$];
      logic [15:0] counters [$];
      logic [7:0]  region;
      target_t     target;

      // RESET VALUES
      addresses = '{REG_ID, REG_GATE_HOLDOFF, REG_INV_CMD, REG_TEST_CTRL, REG_ENDPOINT, REG_ENDPOINT + 16'h07F8,
                    REG_REGION, REG_REGION + 16'h0008, REG_REGION + 16'h0FF0, REG_REGION + 16'h0FF8};
      cfg_check_list(addresses);
      check_counters();

      // LOW ADDRESS BITS ARE IGNORED
      addresses = '{REG_ID + 16'd1, REG_ID + 16'd2, REG_ID + 16'd3, REG_ID + 16'd4, REG_ID + 16'd5, REG_ID + 16'd6, REG_ID + 16'd7};
      cfg_check_list(addresses);
      cfg_write_check(REG_GATE_HOLDOFF + 16'd5, 64'h0000_0000_0000_0012);

      // GATE_HOLDOFF AND TEST_CTRL
      cfg_write_check(REG_GATE_HOLDOFF, 64'h0000_0000_0000_0000);
      cfg_write_check(REG_GATE_HOLDOFF, 64'h0000_0000_0000_00FF);
      cfg_write_check(REG_GATE_HOLDOFF, 64'h0000_0000_0000_00A5);
      cfg_write_check(REG_GATE_HOLDOFF, 64'h0000_0000_0000_005A);
      cfg_write_check(REG_GATE_HOLDOFF, 64'hFFFF_FFFF_FFFF_FF3C);
      cfg_write_check(REG_GATE_HOLDOFF, 64'h0000_0000_0000_0004);
      cfg_write_check(REG_TEST_CTRL, 64'h0000_0000_0000_0001);
      cfg_write_check(REG_TEST_CTRL, 64'hFFFF_FFFF_FFFF_FFFE);
      cfg_write_check(REG_TEST_CTRL, 64'h0000_0000_0000_0000);

      // READ-ONLY REGISTERS IGNORE WRITES, INV_CMD READS ZERO
      counters = '{REG_ID, REG_INV_STATUS, REG_FILL_DROPPED, REG_TX_REQUESTS, REG_RX_REQUESTS, REG_TX_FAULTS,
                   REG_RX_FAULTS, REG_WALKS, REG_FILLS};
      foreach (counters[i]) begin
        cfg_keep = 1'b1;
        cfg_write_register(counters[i], random64());
      end
      cfg_keep = 1'b0;
      cfg_check(REG_ID);
      check_counters();
      cfg_write_register(REG_INV_CMD, {56'd0, REGION_NONE});
      wait_invalidation_idle();
      cfg_check(REG_INV_CMD);

      // UNLISTED ADDRESSES
      unlisted = '{16'h0060, 16'h0068, 16'h00F8, 16'h0800, 16'h0FF8, 16'h1800, 16'h1FF8, 16'h3000, 16'h3008,
                   16'h4000, 16'h8000, 16'h9000, 16'hA000, 16'hFFF8};
      foreach (unlisted[i]) begin
        cfg_keep = 1'b1;
        cfg_write_register(unlisted[i], random64() | 64'h8000_0000_0000_0000);
      end
      cfg_keep = 1'b0;
      cfg_check_list(unlisted);
      addresses = '{REG_ID, REG_GATE_HOLDOFF, REG_TEST_CTRL, REG_ENDPOINT, REG_ENDPOINT + 16'h07F8, REG_REGION,
                    REG_REGION + 16'h0008, REG_REGION + 16'h0FF8};
      cfg_check_list(addresses);
      check_counters();

      // ENDPOINT TABLE
      entries = '{8'd0, 8'd1, 8'd2, 8'd4, 8'd8, 8'd16, 8'd32, 8'd64, 8'd128, 8'd255};
      for (int i = 0; i < 6; i++) entries.push_back(8'($urandom));
      foreach (entries[i]) begin
        cfg_keep = 1'b1;
        cfg_write_register(REG_ENDPOINT + 16'(entries[i]) * 16'd8, random64() & 64'h8FFF_FFFF_FFFF_FFFF);
      end
      cfg_keep = 1'b0;
      addresses.delete();
      for (int e = 0; e < 256; e += 17) addresses.push_back(REG_ENDPOINT + 16'(e) * 16'd8);
      foreach (entries[i]) addresses.push_back(REG_ENDPOINT + 16'(entries[i]) * 16'd8);
      cfg_check_list(addresses);
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (bit_index >= 60 && bit_index <= 62) continue;
        cfg_write_check(REG_ENDPOINT + 16'h02D0, 64'd1 << bit_index);
      end

      // REGION TABLE, LOW HALF STAGED UNTIL THE HIGH HALF
      foreach (entries[i]) begin
        check_region_staging(entries[i]);
      end
      addresses.delete();
      for (int r = 0; r < 256; r += 15) begin
        addresses.push_back(REG_REGION + 16'(r) * 16'd16);
        addresses.push_back(REG_REGION + 16'(r) * 16'd16 + 16'd8);
      end
      cfg_check_list(addresses);
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (bit_index >= 54 && bit_index <= 62) continue;
        cfg_keep = 1'b1;
        cfg_write_register(REG_REGION + 16'h05A0, 64'd1 << bit_index);
        cfg_write_register(REG_REGION + 16'h05A8, 64'd1 << bit_index);
        cfg_check(REG_REGION + 16'h05A0);
        cfg_keep = 1'b0;
        cfg_check(REG_REGION + 16'h05A8);
      end

      // GENERATION: KEPT BY REGION_HI, BUMPED BY INV_CMD, LOADED UNDER TEST_CTRL
      region = 8'h77;
      program_region(region, 52'h0_1234_5678_9000, 48'h0000_1000_0000, 2'd1, 16'h0000, 1'b1);
      invalidate(region, 1'b0, 1'b1);
      cfg_check(REG_REGION + 16'(region) * 16'd16 + 16'd8);
      program_region(region, 52'h0_1234_5678_A000, 48'h0000_2000_0000, 2'd2, 16'hABCD, 1'b1);
      cfg_check_list('{REG_REGION + 16'(region) * 16'd16, REG_REGION + 16'(region) * 16'd16 + 16'd8});
      cfg_write_register(REG_TEST_CTRL, 64'd1);
      program_region(region, 52'h0_1234_5678_A000, 48'h0000_2000_0000, 2'd2, 16'h1234, 1'b1);
      cfg_write_register(REG_TEST_CTRL, 64'd0);
      cfg_check(REG_REGION + 16'(region) * 16'd16 + 16'd8);
      invalidate(region, 1'b0, 1'b1);
      invalidate(region, 1'b0, 1'b1);
      cfg_check(REG_REGION + 16'(region) * 16'd16 + 16'd8);

      // BOTH TABLE COPIES, SEEN THROUGH TRANSLATIONS ON BOTH PORTS
      setup_regions();
      setup_sizes();
      addresses = '{16'(EP_A0), 16'(EP_A1), 16'(EP_B0), 16'(EP_B1), 16'(EP_C), 16'(EP_D), 16'(EP_E), 16'(EP_F), 16'(EP_READ)};
      foreach (addresses[i]) begin
        target = fresh_target(addresses[i][7:0], INDEX_ANY, 10'd0);
        issue_target(0, target, 64, 8'h01);
        issue_target(1, target, 64, 8'h01);
      end
      for (int i = 0; i < 10; i++) issue(i % 2, fault_request(i % 5));
      drain();

      // COUNTERS AFTER MIXED TRAFFIC
      build_hot(32, INDEX_ANY);
      prefill(1'b0);
      for (int i = 0; i < 200; i++) begin
        if ($urandom_range(3) == 0) issue(i % 2, fault_request($urandom_range(4)));
        else issue(i % 2, hot_request());
      end
      spurious_fills.push_back(spurious_fill(6'h3F));
      drain();
      spurious_fills.push_back(spurious_fill(6'h00));
      spurious_fills.push_back(spurious_fill(6'h2B));
      drain();
      check_counters();

      // CLK SLOWER THAN CFG_CLK
      // The clk side then drops its acknowledge several cfg_clk cycles after
      // the request falls, so back-to-back accesses show whether the port
      // waits for it.
      saved_period_ns = clock_period_ns;
      saved_high_ns = clock_high_ns;
      clock_period_ns = 12.0;
      clock_high_ns = 6.0;
      wait_cycles(4);
      cfg_write_check(REG_GATE_HOLDOFF, 64'h0000_0000_0000_0009);
      addresses = '{REG_ID, REG_GATE_HOLDOFF, REG_TEST_CTRL, REG_ENDPOINT, REG_ENDPOINT + 16'h07F8, REG_REGION,
                    REG_REGION + 16'h0008, REG_ID, REG_GATE_HOLDOFF};
      cfg_check_list(addresses);
      cfg_write_check(REG_GATE_HOLDOFF, 64'h0000_0000_0000_0004);
      clock_period_ns = saved_period_ns;
      clock_high_ns = saved_high_ns;
      wait_cycles(4);
      check_counters();
      finish_run();
    endtask

    task check_region_staging(logic [7:0] region);
      logic [63:0] low;
      logic [63:0] high;
      low = random64();
      high = random64() & 64'h803F_FFFF_FFFF_FFFF;
      cfg_keep = 1'b1;
      cfg_write_register(REG_REGION + 16'(region) * 16'd16, low);
      cfg_check(REG_REGION + 16'(region) * 16'd16);
      cfg_write_register(REG_REGION + 16'(region) * 16'd16 + 16'd8, high);
      cfg_check(REG_REGION + 16'(region) * 16'd16);
      cfg_keep = 1'b0;
      cfg_check(REG_REGION + 16'(region) * 16'd16 + 16'd8);
    endtask

    task program_random_region(logic [7:0] region, bit high);
      logic [51:0] base;
      logic [47:0] length;
      length = (48'd1 << $urandom_range(44, 20)) + 48'($urandom);
      if (high) base = 52'hF_FFFF_FFFF_F000 - (52'($urandom_range(4095)) << 20);
      else base = 52'(random64()) & 52'h3_FFFF_FFFF_F000;
      program_region(region, base, length, 2'($urandom_range(3)), 16'h0000, $urandom_range(9) != 0);
    endtask

    task program_random_endpoint(logic [7:0] endpoint);
      logic [7:0]  region;
      logic [47:0] base;
      int          choice;
      region = ($urandom_range(9) == 0) ? REGION_NONE : random_regions[$urandom_range(random_regions.size() - 1)];
      choice = $urandom_range(99);
      if (choice < 50) base = 48'd0;
      else if (choice < 90) base = 48'($urandom_range(255)) << 12;
      else base = 48'hFFFF_FFFF_F000 - (48'($urandom_range(255)) << 12);
      program_endpoint(endpoint, region, base, ($urandom_range(9) < 7) ? 4'hF : 4'($urandom), $urandom_range(19) != 0);
    endtask

    task test_random();
      logic [7:0]  region;
      logic [7:0]  endpoint;
      logic [63:0] data;
      logic [15:0] counters [8];
      longint      end_cycle;
      int          action;

      cycle_limit = 300000;
      map_fault_percent = 4;
      map_random_permissions = 1'b1;
      counters = '{REG_TX_REQUESTS, REG_RX_REQUESTS, REG_TX_FAULTS, REG_RX_FAULTS, REG_WALKS, REG_FILLS, REG_FILL_DROPPED, REG_INV_STATUS};

      random_regions.delete();
      while (random_regions.size() < 6) begin
        region = 8'($urandom);
        if (region == REGION_NONE || region inside {random_regions}) continue;
        random_regions.push_back(region);
      end
      foreach (random_regions[i]) program_random_region(random_regions[i], i == 0);
      random_endpoints.delete();
      while (random_endpoints.size() < 16) begin
        endpoint = 8'($urandom);
        if (endpoint inside {random_endpoints}) continue;
        random_endpoints.push_back(endpoint);
      end
      foreach (random_endpoints[i]) program_random_endpoint(random_endpoints[i]);

      walk_delay_min = 1;
      walk_delay_max = 80;
      miss_ready_percent = 75;
      dma_period = 1 + $urandom_range(3);
      dma_junk = 1'b1;
      traffic_on(MODE_RANDOM, 1);
      end_cycle = cycle + 72000;
      while (cycle < end_cycle) begin
        wait_cycles($urandom_range(400, 80));
        action = $urandom_range(99);
        if (action < 25) program_random_endpoint(random_endpoints[$urandom_range(random_endpoints.size() - 1)]);
        else if (action < 43) program_random_region(random_regions[$urandom_range(random_regions.size() - 1)], 1'b0);
        else if (action < 63) invalidate(random_regions[$urandom_range(random_regions.size() - 1)], $urandom_range(9) < 7, $urandom_range(1));
        else if (action < 68) cfg_check(REG_ENDPOINT + 16'(random_endpoints[$urandom_range(random_endpoints.size() - 1)]) * 16'd8);
        else if (action < 73) cfg_check(REG_REGION + 16'(random_regions[$urandom_range(random_regions.size() - 1)]) * 16'd16 + 16'(8 * $urandom_range(1)));
        else if (action < 77) cfg_write_register(REG_GATE_HOLDOFF, 64'($urandom_range(8)));
        else if (action < 82) cfg_read_register(counters[$urandom_range(7)], data);
        else if (action < 87) begin
          traffic_off();
          wait_cycles(150);
          traffic_on(MODE_RANDOM, 1 + $urandom_range(2));
        end else if (action < 91) begin
          // load generation 0xFFFF and wrap it at once
          region = random_regions[$urandom_range(random_regions.size() - 1)];
          cfg_write_register(REG_TEST_CTRL, 64'd1);
          cfg_write_register(REG_REGION + 16'(region) * 16'd16, rg_now[region][63:0]);
          cfg_write_register(REG_REGION + 16'(region) * 16'd16 + 16'd8, {rg_now[region][127:116], 16'hFFFF, rg_now[region][99:64]});
          cfg_write_register(REG_TEST_CTRL, 64'd0);
          invalidate(region, 1'b1, 1'b1);
        end else if (action < 96) begin
          miss_ready_percent = $urandom_range(100, 30);
          walk_delay_min = $urandom_range(10);
          walk_delay_max = walk_delay_min + $urandom_range(150);
        end else begin
          issue_period[0] = 1 + $urandom_range(2);
          issue_period[1] = 1 + $urandom_range(2);
        end
      end
      finish_run();
    endtask

    // SLICE CONFLICTS WITH TABLE ACCESSES UNDER FULL TRAFFIC
    task test_stall();
      int          masks [8];
      logic [7:0]  endpoint;
      logic [7:0]  region;
      logic [63:0] entry;
      logic [63:0] data;
      masks = '{1, 1, 2, 3, 4, 8, 12, 15};
      setup_regions();
      fresh_index_mode = INDEX_COLD;
      build_hot(256, INDEX_HOT);
      prefill(1'b1);
      walk_delay_min = 8;
      walk_delay_max = 40;
      dma_period = 1;
      traffic_on(MODE_SLICE, 1);
      for (int phase = 0; phase < 8; phase++) begin
        slice_mask = masks[phase];
        for (int i = 0; i < 5; i++) begin
          wait_cycles($urandom_range(250, 120));
          endpoint = hot_endpoints[$urandom_range(hot_endpoints.size() - 1)];
          region = ($urandom_range(1)) ? REGION_A : REGION_B;
          case ($urandom_range(6))
            0: cfg_write_register(REG_ENDPOINT + 16'(endpoint) * 16'd8, ep_now[endpoint]);
            1: begin
              // permissions only, so that no request in flight moves to another page
              entry = ep_now[endpoint];
              entry[59:56] = (entry[59:56] == 4'hF) ? 4'h3 : 4'hF;
              cfg_write_register(REG_ENDPOINT + 16'(endpoint) * 16'd8, entry);
            end
            2: begin
              cfg_write_register(REG_REGION + 16'(region) * 16'd16, rg_now[region][63:0]);
              cfg_write_register(REG_REGION + 16'(region) * 16'd16 + 16'd8, rg_now[region][127:64]);
            end
            3: cfg_check_list('{REG_ENDPOINT + 16'(endpoint) * 16'd8, REG_REGION + 16'(region) * 16'd16 + 16'd8, REG_REGION + 16'(region) * 16'd16});
            4: invalidate(region, 1'b1, $urandom_range(1));
            5: cfg_read_register(REG_TX_REQUESTS, data);
            default: for (int j = 0; j < 8; j++) issue(j % 2, fresh_request());
          endcase
        end
      end
      traffic_off();
      dma_period = 0;
      finish_run();
    endtask
    // ROOT GATE WAKE-UP
    // A hit must take exactly the hit latency whether its slice clock was running,
    // stopped or stopping when it arrived. Only a fill or an invalidation of the
    // case itself may hold it up.
    function void timed_lookup(int port, target_t target, longint at);
      timed[port].push_back('{request_for_page(target.endpoint, target.page, 64, port ? 8'h02 : 8'h01), 1'b1});
      timed_at[port].push_back(at);
    endfunction

    // idle long enough for every root gate to close
    task rest();
      wait_cycles(int'(gate_holdoff) + 40);
    endtask

    task settle(int limit, string what);
      int waited;
      waited = 0;
      while (!traffic_idle()) begin
        @(negedge bus.clk);
        waited++;
        if (waited > limit) begin
          abort_run($sformatf("wake: %s: %0d requests unanswered after %0d cycles", what, pending.num(), limit));
          return;
        end
      end
    endtask

    // A probe accepted inside [held_from, held_until] may meet table or slice slots
    // that the case itself takes, and is allowed up to extra cycles more.
    function void check_probes(string what, int count, longint held_from, longint held_until, int extra);
      int probes;
      probes = 0;
      foreach (answer_log[i]) begin
        if (!answer_log[i].probe) continue;
        probes++;
        if (answer_log[i].fault != FAULT_NONE)
          fail($sformatf("wake: %s: %s probe answered with fault %h", what, port_name(answer_log[i].port), answer_log[i].fault));
        else if (answer_log[i].accepted >= held_from && answer_log[i].accepted <= held_until) begin
          held_probes++;
          if (answer_log[i].latency > HIT_LATENCY_LIMIT) held_longer++;
          if (answer_log[i].latency < HIT_LATENCY_LIMIT || answer_log[i].latency > HIT_LATENCY_LIMIT + extra)
            fail($sformatf("wake: %s: %s hit took %0d cycles, expected %0d to %0d", what, port_name(answer_log[i].port),
                           answer_log[i].latency, HIT_LATENCY_LIMIT, HIT_LATENCY_LIMIT + extra));
        end else if (answer_log[i].latency != HIT_LATENCY_LIMIT)
          fail($sformatf("wake: %s: %s hit took %0d cycles, expected %0d", what, port_name(answer_log[i].port),
                         answer_log[i].latency, HIT_LATENCY_LIMIT));
      end
      if (probes != count) fail($sformatf("wake: %s: %0d probes answered, %0d issued", what, probes, count));
    endfunction

    function longint probe_accepted(int index);
      int seen;
      seen = 0;
      foreach (answer_log[i]) begin
        if (!answer_log[i].probe) continue;
        if (seen == index) return answer_log[i].accepted;
        seen++;
      end
      return -1;
    endfunction

    function void check_gaps(string what, int first, int last);
      string missing;
      missing = "";
      for (int gap = first; gap <= last; gap++) begin
        if (!gaps_seen.exists(gap)) missing = $sformatf("%s %0d", missing, gap);
      end
      if (missing != "") fail($sformatf("wake: %s: gaps never exercised:%s", what, missing));
    endfunction

    task test_wake();
      target_t    home_a [4];
      target_t    home_b [4];
      target_t    target;
      logic [7:0] holdoffs [3];
      longint     start;
      longint     first;
      longint     second;
      longint     walks_before;
      longint     answer_cycle;
      longint     ack_min;
      longint     ack_max;
      int         ports [2];
      int         last_gap;
      int         slice;
      int         port;
      int         count;
      string      what;

      setup_regions();
      log_on = 1'b1;
      held_probes = 0;
      held_longer = 0;

      // ONE PAGE OF EACH REGION IN EVERY SLICE
      // Sets 5 and 6 are kept for these pages, so that later fills never evict them.
      for (slice = 0; slice < 4; slice++) begin
        home_a[slice] = fresh_target(EP_A0, INDEX_EXACT, {8'h05, 2'(slice)});
        home_b[slice] = fresh_target(EP_B1, INDEX_EXACT, {8'h06, 2'(slice)});
        issue_target(slice % 2, home_a[slice], 64, 8'h01);
        issue_target(1 - slice % 2, home_b[slice], 64, 8'h01);
      end
      walks_before = walks_taken;
      settle(400, "page install");
      if (walks_taken - walks_before != 8) fail($sformatf("wake: eight pages installed with %0d walks", walks_taken - walks_before));
      for (slice = 0; slice < 4; slice++) begin
        cached_key[key_index(page_key_of(home_a[slice].endpoint, home_a[slice].page))] = 1'b1;
        cached_key[key_index(page_key_of(home_b[slice].endpoint, home_b[slice].page))] = 1'b1;
      end

      // FIRST LOOKUP INTO A STOPPED SLICE
      for (slice = 0; slice < 4; slice++) begin
        for (port = 0; port < 2; port++) begin
          answer_log.delete();
          rest();
          timed_lookup(port, port ? home_b[slice] : home_a[slice], cycle + 2);
          settle(100, "first lookup");
          check_probes($sformatf("first lookup into stopped slice %0d", slice), 1, 0, -1, 0);
        end
      end

      // TWO LOOKUPS AT EVERY GAP
      // The gap runs from back to back, through the edge at which the gate closes
      // after the first lookup, to well after it. Each slice takes another pair of
      // ports, so that the four slices cover every pair.
      holdoffs = '{8'd4, 8'd0, 8'd2};
      foreach (holdoffs[variant]) begin
        cfg_write_register(REG_GATE_HOLDOFF, {56'd0, holdoffs[variant]});
        last_gap = int'(gate_holdoff) + 24;
        for (slice = 0; slice < 4; slice++) begin
          ports = '{slice % 2, slice / 2};
          gaps_seen.delete();
          for (int gap = 1; gap <= last_gap; gap++) begin
            answer_log.delete();
            rest();
            start = cycle + 2;
            timed_lookup(ports[0], ports[0] ? home_b[slice] : home_a[slice], start);
            timed_lookup(ports[1], ports[1] ? home_b[slice] : home_a[slice], start + gap);
            what = $sformatf("slice %0d, hold-off %0d, gap %0d", slice, gate_holdoff, gap);
            settle(200, what);
            check_probes(what, 2, 0, -1, 0);
            first = probe_accepted(0);
            second = probe_accepted(1);
            if (first > second) begin
              first = probe_accepted(1);
              second = probe_accepted(0);
            end
            gaps_seen[int'(second - first)] = 1'b1;
          end
          check_gaps($sformatf("lookup pairs in slice %0d, hold-off %0d", slice, gate_holdoff), 1, last_gap);
        end
      end
      cfg_write_register(REG_GATE_HOLDOFF, 64'd4);

      // A FILL THAT NAMES NO WALK, THEN A LOOKUP
      // The fill reaches a stopped slice. It is dropped and installs nothing, so
      // the lookup after it is uncontended at every gap.
      last_gap = int'(gate_holdoff) + 16;
      for (slice = 0; slice < 4; slice++) begin
        gaps_seen.delete();
        for (int gap = 0; gap <= last_gap + 1; gap++) begin
          answer_log.delete();
          rest();
          fill_taken_cycle = -1;
          start = cycle;
          spurious_fills.push_back(spurious_fill({2'(slice), 4'(gap)}));
          timed_lookup(slice % 2, (slice % 2) ? home_b[slice] : home_a[slice], start + 1 + gap);
          what = $sformatf("dropped fill for slice %0d, gap %0d", slice, gap);
          settle(200, what);
          check_probes(what, 1, 0, -1, 0);
          if (fill_taken_cycle < 0) fail($sformatf("wake: %s: the fill was never taken", what));
          else gaps_seen[int'(probe_accepted(0) - fill_taken_cycle)] = 1'b1;
        end
        check_gaps($sformatf("lookups after a dropped fill for slice %0d", slice), 1, last_gap);
      end

      // A FILL FOR A WALK, THEN A LOOKUP
      // The fill is held until every other slice has stopped, then released at a
      // known edge. A lookup that enters the slice before the fill's answer can meet
      // its read or write slot and lose a cycle at each.
      last_gap = int'(gate_holdoff) + 30;
      for (slice = 0; slice < 4; slice++) begin
        gaps_seen.delete();
        for (int gap = 1; gap <= last_gap; gap++) begin
          answer_log.delete();
          target = fresh_target(EP_A1, INDEX_EXACT, {8'h40 + 8'(gap), 2'(slice)});
          walker_hold = 1'b1;
          walk_delay_min = 0;
          walk_delay_max = 0;
          issue_target(slice % 2, target, 64, 8'h01);
          wait_walks(1, 200);
          rest();
          start = cycle + 3;
          walker_hold_until = start;
          walker_hold = 1'b0;
          timed_lookup(1 - slice % 2, (slice % 2) ? home_a[slice] : home_b[slice], start + gap);
          what = $sformatf("fill for slice %0d, gap %0d", slice, gap);
          settle(300, what);
          answer_cycle = FOREVER;
          foreach (answer_log[i]) if (!answer_log[i].probe) answer_cycle = answer_log[i].answered;
          if (answer_cycle == FOREVER) fail($sformatf("wake: %s: the miss was not answered", what));
          check_probes(what, 1, 0, answer_cycle - 1, 2);
          if (fill_taken_cycle != start) fail($sformatf("wake: %s: fill taken at cycle %0d, released at %0d", what, fill_taken_cycle, start));
          gaps_seen[int'(probe_accepted(0) - fill_taken_cycle)] = 1'b1;
        end
        check_gaps($sformatf("lookups after a fill for slice %0d", slice), 1, last_gap);
      end
      walker_defaults();

      // AN INVALIDATION OF REGION B, THEN A LOOKUP OF REGION A
      // The invalidation crosses from cfg_clk, so the lookup is placed at every
      // offset from the start of the register access to well past its acknowledge.
      // Offsets below 2 are left out, because the request level first passes a
      // two-flop synchronizer on the clk side.
      // A lookup accepted during the access can meet the region table's read and
      // write and is held a cycle for each.
      last_gap = 56;
      ack_min = FOREVER;
      ack_max = 0;
      gaps_seen.delete();
      for (int offset = 0; offset <= last_gap + 2; offset++) begin
        slice = offset % 4;
        port = (offset / 4) % 2;
        answer_log.delete();
        rest();
        side_done = 1'b0;
        cfg_begin_cycle = -1;
        fork
          begin
            invalidate(REGION_B, 1'b1, 1'b0);
            side_done = 1'b1;
          end
        join_none
        while (cfg_begin_cycle < 0) wait_cycles(1);
        start = cfg_begin_cycle;
        timed_lookup(port, home_a[slice], start + offset);
        while (!side_done) wait_cycles(1);
        if (cfg_end_cycle - start < ack_min) ack_min = cfg_end_cycle - start;
        if (cfg_end_cycle - start > ack_max) ack_max = cfg_end_cycle - start;
        what = $sformatf("invalidation, slice %0d, offset %0d", slice, offset);
        settle(300, what);
        check_probes(what, 1, start, cfg_end_cycle, 2);
        gaps_seen[int'(probe_accepted(0) - start)] = 1'b1;
        wait_invalidation_idle();
      end
      check_gaps("lookups after an invalidation", 2, last_gap);
      $display("wake: INV_CMD acknowledged %0d to %0d cycles after its request", ack_min, ack_max);
      $display("wake: %0d lookups met a fill or an invalidation, %0d of them took more than %0d cycles", held_probes, held_longer, HIT_LATENCY_LIMIT);

      // region B was invalidated, so its pages walk again
      walks_before = walks_taken;
      for (slice = 0; slice < 4; slice++) issue_target(slice % 2, home_b[slice], 64, 8'h01);
      drain();
      if (walks_taken - walks_before != 4)
        fail($sformatf("wake: %0d of 4 pages of the invalidated region walked again", walks_taken - walks_before));

      // AN INVALIDATION WHILE A WALK WAITS IN A STOPPED SLICE
      // The older fill reaches the slice after the bump and answers its request. A
      // lookup made after the bump walks again, whether or not the slice took the
      // no-install mark, because the older generation never matches it.
      for (slice = 0; slice < 4; slice++) begin
        target = fresh_target(EP_B1, INDEX_EXACT, {8'h20 + 8'(slice), 2'(slice)});
        walker_hold = 1'b1;
        issue_target(slice % 2, target, 64, 8'h01);
        wait_walks(1, 200);
        rest();
        invalidate(REGION_B, 1'b1, 1'b0);
        rest();
        walker_hold = 1'b0;
        settle(400, $sformatf("older fill for stopped slice %0d", slice));
        wait_invalidation_idle();
        rest();
        walks_before = walks_taken;
        issue_target(1 - slice % 2, target, 64, 8'h02);
        settle(400, $sformatf("lookup after the older fill in slice %0d", slice));
        if (walks_taken - walks_before != 1)
          fail($sformatf("wake: a lookup after an invalidation in stopped slice %0d took %0d walks, expected 1", slice, walks_taken - walks_before));
      end

      // A GENERATION WRAP WHILE EVERY SLICE IS STOPPED
      // Pages cached under generation 0 must be scrubbed before generation 0 comes
      // round again, so every one of them walks after the wrap.
      program_region(REGION_SWEEP, REGION_B_BASE, REGION_B_LENGTH, 2'd0, 16'd0, 1'b1);
      program_endpoint(EP_SWEEP, REGION_SWEEP, 48'd0, 4'hF, 1'b1);
      for (slice = 0; slice < 4; slice++) begin
        home_b[slice] = fresh_target(EP_SWEEP, INDEX_EXACT, {8'h07, 2'(slice)});
        issue_target(slice % 2, home_b[slice], 64, 8'h01);
      end
      settle(400, "pages under generation 0");
      cfg_write_register(REG_TEST_CTRL, 64'd1);
      program_region(REGION_SWEEP, REGION_B_BASE, REGION_B_LENGTH, 2'd0, 16'hFFFF, 1'b1);
      cfg_write_register(REG_TEST_CTRL, 64'd0);
      rest();
      invalidate(REGION_SWEEP, 1'b1, 1'b1);
      cfg_check(REG_REGION + 16'(REGION_SWEEP) * 16'd16 + 16'd8);
      rest();
      walks_before = walks_taken;
      for (slice = 0; slice < 4; slice++) issue_target(1 - slice % 2, home_b[slice], 64, 8'h02);
      settle(400, "lookups after the wrap");
      if (walks_taken - walks_before != 4)
        fail($sformatf("wake: %0d of 4 pages cached before a wrap in stopped slices walked after it", walks_taken - walks_before));
      log_on = 1'b0;
      finish_run();
    endtask

  endclass

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
