// Fill intake of one slice at its own ports: which fills are dropped and how fill_dropped pulses.
module atc_slice_fill_tb
  import atc_pkg::*;
#(
  parameter int DEPTH = 16
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.909;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   scan_out;
  logic         lkp_valid = 1'b0;
  logic         lkp_ready;
  logic         lkp_port = 1'b0;
  logic [15:0]  lkp_tag = '0;
  logic [3:0]   lkp_access = '0;
  logic [7:0]   lkp_region = '0;
  logic [15:0]  lkp_gen = '0;
  logic [1:0]   lkp_size = '0;
  logic [39:0]  lkp_page = '0;
  logic [7:0]   lkp_set = '0;
  logic [17:0]  lkp_iova_low = '0;
  logic         lkp_epoch = 1'b0;
  logic [1:0]   rsp_valid;
  logic [1:0][15:0] rsp_tag;
  logic [1:0][39:0] rsp_frame;
  logic [1:0][15:0] rsp_attr;
  logic [1:0][7:0]  rsp_fault;
  logic [1:0]   rsp_epoch;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [3:0]   miss_entry;
  logic [7:0]   miss_region;
  logic [39:0]  miss_vpn;
  logic [1:0]   miss_size;
  logic [3:0]   miss_access;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [3:0]   fill_entry = '0;
  logic [39:0]  fill_frame = '0;
  logic [15:0]  fill_attr = '0;
  logic [7:0]   fill_fault = '0;
  logic         fill_dropped;
  logic         scrub_done;
  logic         busy;

  always #(PERIOD_NS / 2.0) clk = !clk;

  atc_slice #(
    .MISSQ_DEPTH (DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .lkp_valid    (lkp_valid),
    .lkp_ready    (lkp_ready),
    .lkp_port     (lkp_port),
    .lkp_tag      (lkp_tag),
    .lkp_access   (lkp_access),
    .lkp_region   (lkp_region),
    .lkp_gen      (lkp_gen),
    .lkp_size     (lkp_size),
    .lkp_page     (lkp_page),
    .lkp_set      (lkp_set),
    .lkp_iova_low (lkp_iova_low),
    .lkp_epoch    (lkp_epoch),
    .tx_rsp_valid (rsp_valid[0]),
    .tx_rsp_ready (1'b1),
    .tx_rsp_tag   (rsp_tag[0]),
    .tx_rsp_frame (rsp_frame[0]),
    .tx_rsp_attr  (rsp_attr[0]),
    .tx_rsp_fault (rsp_fault[0]),
    .tx_rsp_epoch (rsp_epoch[0]),
    .rx_rsp_valid (rsp_valid[1]),
    .rx_rsp_ready (1'b1),
    .rx_rsp_tag   (rsp_tag[1]),
    .rx_rsp_frame (rsp_frame[1]),
    .rx_rsp_attr  (rsp_attr[1]),
    .rx_rsp_fault (rsp_fault[1]),
    .rx_rsp_epoch (rsp_epoch[1]),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_entry   (miss_entry),
    .miss_region  (miss_region),
    .miss_vpn     (miss_vpn),
    .miss_size    (miss_size),
    .miss_access  (miss_access),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_entry   (fill_entry),
    .fill_frame   (fill_frame),
    .fill_attr    (fill_attr),
    .fill_fault   (fill_fault),
    .fill_dropped (fill_dropped),
    .inv_valid    (1'b0),
    .inv_region   (8'd0),
    .scrub_valid  (1'b0),
    .scrub_region (8'd0),
    .scrub_done   (scrub_done),
    .busy         (busy)
  );

  // PORT MONITOR
  // Outputs are sampled at the rising edge, before the edge's own updates.
  int          cycle;
  int          errors;
  int          drop_pulses;
  int          fills_taken;
  int          walks_taken;
  int          responses;
  logic [3:0]  last_walk_entry;
  logic [39:0] last_walk_vpn;
  logic [15:0] last_tag;
  logic [39:0] last_frame;
  logic [7:0]  last_fault;
  logic        last_port;

  always @(posedge clk) begin
    cycle++;
    if (fill_dropped === 1'b1) drop_pulses++;
    if (fill_valid && fill_ready === 1'b1) fills_taken++;
    if (miss_valid === 1'b1 && miss_ready) begin
      walks_taken++;
      last_walk_entry = miss_entry;
      last_walk_vpn = miss_vpn;
    end
    for (int port = 0; port < 2; port++) begin
      if (rsp_valid[port] === 1'b1) begin
        responses++;
        last_port = port[0];
        last_tag = rsp_tag[port];
        last_frame = rsp_frame[port];
        last_fault = rsp_fault[port];
      end
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("SLICE FILL FAIL: %s (cycle %0d)", what, cycle);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // FILL DRIVER
  // The fill is held from a falling edge until the rising edge that takes it.
  task automatic send_fill(input logic [3:0] entry, input logic [39:0] frame, input logic [7:0] fault);
    int waited;
    @(negedge clk);
    fill_valid = 1'b1;
    fill_entry = entry;
    fill_frame = frame;
    fill_attr  = 16'h000f;
    fill_fault = fault;
    waited = 0;
    while (fill_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("fill_ready stayed low for 200 cycles with a fill for entry %0d", entry));
        break;
      end
    end
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    fill_valid = 1'b0;
  endtask

  // LOOKUP DRIVER
  // lkp_ready is a register, so a lookup presented while it is 1 is taken.
  task automatic send_lookup(input logic [15:0] tag, input logic [39:0] page, input logic [7:0] set);
    @(negedge clk);
    while (lkp_ready !== 1'b1) @(negedge clk);
    lkp_valid    = 1'b1;
    lkp_port     = 1'b0;
    lkp_tag      = tag;
    lkp_access   = 4'b0001;
    lkp_region   = 8'd5;
    lkp_gen      = 16'd1;
    lkp_size     = SIZE_4K;
    lkp_page     = page;
    lkp_set      = set;
    lkp_iova_low = '0;
    lkp_epoch    = 1'b0;
    @(negedge clk);
    lkp_valid = 1'b0;
  endtask

  task automatic wait_walk(output logic [3:0] entry);
    int waited;
    waited = 0;
    while (miss_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        fail("no walk 100 cycles after a lookup that must miss");
        break;
      end
    end
    entry = miss_entry;
  endtask

  task automatic take_walk();
    @(negedge clk);
    miss_ready = 1'b1;
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    miss_ready = 1'b0;
  endtask

  // CHECKED STEPS
  // Every step starts and ends with the slice quiet, so the counts of one step
  // belong to that step alone.
  task automatic expect_counts(input string what, input int drops, input int answers, input int walks,
                               input int drops_before, input int answers_before, input int walks_before);
    wait_cycles(40);
    if (drop_pulses - drops_before != drops)
      fail($sformatf("%s: fill_dropped high for %0d cycles, %0d expected", what, drop_pulses - drops_before, drops));
    if (responses - answers_before != answers)
      fail($sformatf("%s: %0d responses, %0d expected", what, responses - answers_before, answers));
    if (walks_taken - walks_before != walks)
      fail($sformatf("%s: %0d walks, %0d expected", what, walks_taken - walks_before, walks));
  endtask

  task automatic miss_and_walk(input logic [15:0] tag, input logic [39:0] page, input logic [7:0] set,
                               output logic [3:0] entry);
    send_lookup(tag, page, set);
    wait_walk(entry);
    if (miss_vpn !== page) fail($sformatf("walk vpn %h for page %h", miss_vpn, page));
  endtask

  initial begin
    int          drops;
    int          answers;
    int          walks;
    logic [3:0]  entry;
    logic [3:0]  second;

    // RESET AND INIT
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);
    while (fill_ready !== 1'b1 || lkp_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > 600) begin
        fail("fill_ready or lkp_ready still low 600 cycles after reset");
        break;
      end
    end
    if (drop_pulses != 0) fail("fill_dropped pulsed during reset or init");
    wait_cycles(4);

    // FILLS FOR FREE ENTRIES
    // Every entry is free after reset. With DEPTH below 16 the upper entry
    // numbers name no entry at all, and such a fill is dropped the same way.
    for (int name = 0; name < 16; name++) begin
      drops = drop_pulses;
      answers = responses;
      walks = walks_taken;
      send_fill(4'(name), 40'h12_3456_7000 + 40'(name), FAULT_NONE);
      expect_counts($sformatf("fill for free entry %0d", name), 1, 0, 0, drops, answers, walks);
    end

    // BACK-TO-BACK DROPPED FILLS
    // Each dropped fill gives its own pulse, also at the slice's fastest fill rate.
    drops = drop_pulses;
    answers = responses;
    walks = walks_taken;
    for (int name = 0; name < 6; name++) begin
      send_fill(4'(name * 3 % 16), 40'h22_0000_0000, FAULT_NONE);
    end
    expect_counts("six fills for free entries back to back", 6, 0, 0, drops, answers, walks);

    // A WALK NOT YET TAKEN
    // The entry is in WAIT but its walk is still at the slice's miss_ port,
    // so a fill for it cannot be genuine.
    drops = drop_pulses;
    answers = responses;
    walks = walks_taken;
    miss_and_walk(16'h1001, 40'h00_0004_2000, 8'h21, entry);
    send_fill(entry, 40'h33_0000_0001, FAULT_NONE);
    expect_counts($sformatf("fill for entry %0d before its walk is taken", entry), 1, 0, 0, drops, answers, walks);

    // THE GENUINE FILL
    drops = drop_pulses;
    answers = responses;
    walks = walks_taken;
    take_walk();
    if (last_walk_entry !== entry) fail($sformatf("walk taken for entry %0d, %0d expected", last_walk_entry, entry));
    send_fill(entry, 40'h33_0000_0002, FAULT_NONE);
    expect_counts($sformatf("fill for entry %0d after its walk", entry), 0, 1, 1, drops, answers, walks);
    if (last_tag !== 16'h1001 || last_port !== 1'b0 || last_fault !== FAULT_NONE || last_frame !== 40'h33_0000_0002)
      fail($sformatf("answer port %0d tag %h frame %h fault %h", last_port, last_tag, last_frame, last_fault));

    // A FILL FOR THE ANSWERED ENTRY
    // The entry was freed after its answer.
    drops = drop_pulses;
    answers = responses;
    walks = walks_taken;
    send_fill(entry, 40'h33_0000_0003, FAULT_NONE);
    expect_counts($sformatf("second fill for entry %0d after its answer", entry), 1, 0, 0, drops, answers, walks);

    // A DUPLICATE FILL BACK TO BACK
    // The second fill comes while the entry is no longer in WAIT.
    drops = drop_pulses;
    answers = responses;
    walks = walks_taken;
    miss_and_walk(16'h1002, 40'h00_0004_3000, 8'h22, second);
    take_walk();
    send_fill(second, 40'h44_0000_0001, FAULT_NONE);
    send_fill(second, 40'h44_0000_0002, FAULT_NONE);
    expect_counts($sformatf("two fills for entry %0d back to back", second), 1, 1, 1, drops, answers, walks);
    if (last_tag !== 16'h1002 || last_frame !== 40'h44_0000_0001)
      fail($sformatf("answer tag %h frame %h after a duplicate fill", last_tag, last_frame));

    // A FAULTED GENUINE FILL
    drops = drop_pulses;
    answers = responses;
    walks = walks_taken;
    miss_and_walk(16'h1003, 40'h00_0004_4000, 8'h23, entry);
    take_walk();
    send_fill(entry, 40'h0, 8'h21);
    expect_counts($sformatf("faulted fill for entry %0d", entry), 0, 1, 1, drops, answers, walks);
    if (last_tag !== 16'h1003 || last_fault !== 8'h21)
      fail($sformatf("answer tag %h fault %h after a faulted fill", last_tag, last_fault));

    $display("FIGURE fills_taken %0d", fills_taken);
    $display("FIGURE fill_dropped_cycles %0d", drop_pulses);
    if (fills_taken != 16 + 6 + 1 + 1 + 1 + 2 + 1) fail($sformatf("%0d fills taken", fills_taken));
    if (errors == 0) $display("SLICE FILL PASS (MISSQ_DEPTH %0d)", DEPTH);
    else $display("SLICE FILL FAIL: %0d errors (MISSQ_DEPTH %0d)", errors, DEPTH);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 20000);
    $display("SLICE FILL FAIL: watchdog");
    $finish;
  end

endmodule
