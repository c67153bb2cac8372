// One cache slice: four-way set-associative lookup pipeline, miss queue and fill slots.
module atc_slice
  import atc_pkg::*;
#(
  parameter int MISSQ_DEPTH = 16
) (
  // CLOCK AND RESET
  input  logic         clk,          // the slice's root-gated clock
  input  logic         rst_n,        // synchronous, from the top's reset pipeline
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // LOOKUPS (e5)
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic         lkp_port,     // 0 transmit, 1 receive
  input  logic [15:0]  lkp_tag,
  input  logic [3:0]   lkp_access,
  input  logic [7:0]   lkp_region,
  input  logic [15:0]  lkp_gen,
  input  logic [1:0]   lkp_size,
  input  logic [39:0]  lkp_page,
  input  logic [7:0]   lkp_set,
  input  logic [17:0]  lkp_iova_low,
  input  logic         lkp_epoch,

  // TRANSMIT RESPONSES
  output logic         tx_rsp_valid,
  input  logic         tx_rsp_ready,
  output logic [15:0]  tx_rsp_tag,
  output logic [39:0]  tx_rsp_frame,
  output logic [15:0]  tx_rsp_attr,
  output logic [7:0]   tx_rsp_fault,
  output logic         tx_rsp_epoch,

  // RECEIVE RESPONSES
  output logic         rx_rsp_valid,
  input  logic         rx_rsp_ready,
  output logic [15:0]  rx_rsp_tag,
  output logic [39:0]  rx_rsp_frame,
  output logic [15:0]  rx_rsp_attr,
  output logic [7:0]   rx_rsp_fault,
  output logic         rx_rsp_epoch,

  // WALKS
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [3:0]   miss_entry,
  output logic [7:0]   miss_region,
  output logic [39:0]  miss_vpn,
  output logic [1:0]   miss_size,
  output logic [3:0]   miss_access,

  // FILLS
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [3:0]   fill_entry,
  input  logic [39:0]  fill_frame,
  input  logic [15:0]  fill_attr,
  input  logic [7:0]   fill_fault,
  output logic         fill_dropped,

  // INVALIDATION AND SCRUB
  input  logic         inv_valid,
  input  logic [7:0]   inv_region,
  input  logic         scrub_valid,
  input  logic [7:0]   scrub_region,
  output logic         scrub_done,

  // STATUS
  output logic         busy
);

  // RESET
  // The single reset register of the slice. Every control flop below takes
  // its synchronous reset from it.
  logic rst_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = !rst_q;

  // TAG INIT
  logic       init_active;
  logic [7:0] init_row;
  logic       init_write;
  logic       init_continues;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_row    <= '0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_write     = init_active && !reset;
  assign init_continues = init_active && init_row != 8'hff;

  // GENERATION WRAP SCRUB
  // Each set takes a read slot and, two cycles later, a write slot of the
  // same set, so three cycles a set. Lookups and fills are held meanwhile.
  logic       scrub_active;
  logic [1:0] scrub_phase;
  logic [7:0] scrub_set;
  logic [7:0] scrub_target;
  logic       scrub_start;
  logic       scrub_read_slot;
  logic       scrub_write_slot;
  logic       scrub_hold;

  assign scrub_start      = scrub_valid && !scrub_active;
  assign scrub_read_slot  = scrub_active && scrub_phase == 2'd0;
  assign scrub_write_slot = scrub_active && scrub_phase == 2'd2;
  assign scrub_hold       = scrub_valid || (scrub_active && scrub_phase != 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_active <= 1'b0;
      scrub_phase  <= '0;
      scrub_set    <= '0;
      scrub_done   <= 1'b0;
    end else begin
      scrub_done <= scrub_active && scrub_phase == 2'd3;
      if (scrub_start) begin
        scrub_active <= 1'b1;
        scrub_phase  <= 2'd0;
        scrub_set    <= '0;
      end else if (scrub_active) begin
        case (scrub_phase)
          2'd0: scrub_phase <= 2'd1;
          2'd1: scrub_phase <= 2'd2;
          2'd2: begin
            scrub_set   <= scrub_set + 8'd1;
            scrub_phase <= scrub_set == 8'hff ? 2'd3 : 2'd0;
          end
          default: scrub_active <= 1'b0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_start) begin
      scrub_target <= scrub_region;
    end
  end

  // MISS QUEUE
  logic         lookup_miss;
  logic [4:0]   free_entries;
  logic [4:0]   free_requests;
  logic         fill_enable;
  logic         install_ahead;
  logic         install_valid;
  logic         install_write;
  logic [7:0]   install_region;
  logic [15:0]  install_gen;
  logic [1:0]   install_size;
  logic [39:0]  install_page;
  logic [7:0]   install_set;
  logic [39:0]  install_frame;
  logic [15:0]  install_attr;
  logic [1:0]   answer_room;
  logic         answer_valid;
  logic         answer_port;
  logic [15:0]  answer_tag;
  logic [39:0]  answer_frame;
  logic [15:0]  answer_attr;
  logic [7:0]   answer_fault;
  logic         answer_epoch;
  logic         miss_queue_busy;

  // E5 INPUT REGISTER
  logic         lookup_take;
  logic         e5_lookup;
  logic         e5_fill_read;
  logic         e5_fill_write;
  logic         e5_scrub_read;
  logic         e5_scrub_write;
  logic         e5_port;
  logic [15:0]  e5_tag;
  logic [3:0]   e5_access;
  logic [7:0]   e5_region;
  logic [15:0]  e5_gen;
  logic [1:0]   e5_size;
  logic [39:0]  e5_page;
  logic [7:0]   e5_set;
  logic [17:0]  e5_iova_low;
  logic         e5_epoch;

  assign lookup_take = lkp_valid && lkp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      e5_lookup      <= 1'b0;
      e5_fill_read   <= 1'b0;
      e5_fill_write  <= 1'b0;
      e5_scrub_read  <= 1'b0;
      e5_scrub_write <= 1'b0;
    end else begin
      e5_lookup      <= lookup_take;
      e5_fill_read   <= install_valid && !install_write;
      e5_fill_write  <= install_valid && install_write;
      e5_scrub_read  <= scrub_read_slot;
      e5_scrub_write <= scrub_write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      e5_port     <= lkp_port;
      e5_tag      <= lkp_tag;
      e5_access   <= lkp_access;
      e5_iova_low <= lkp_iova_low;
      e5_epoch    <= lkp_epoch;
    end
    if (lookup_take) begin
      e5_region <= lkp_region;
      e5_gen    <= lkp_gen;
      e5_size   <= lkp_size;
      e5_page   <= lkp_page;
    end else if (install_valid) begin
      e5_region <= install_region;
      e5_gen    <= install_gen;
      e5_size   <= install_size;
      e5_page   <= install_page;
    end
    if (lookup_take) begin
      e5_set <= lkp_set;
    end else if (install_valid) begin
      e5_set <= install_set;
    end else if (scrub_read_slot || scrub_write_slot) begin
      e5_set <= scrub_set;
    end
  end

  // TAG MACROS (E6)
  logic         e5_tag_read;
  logic [127:0] tag_row        [2];   // tag rows registered at e7 for fills and scrubs
  logic [1:0]   fill_victim;          // registered at e8 of the read slot
  logic [63:0]  new_tag_way;
  logic [127:0] fill_tag_row;
  logic [127:0] scrub_tag_row  [2];
  logic [1:0]   tag_enable;
  logic         tag_write;
  logic [7:0]   tag_address;
  logic [127:0] tag_write_data [2];
  logic [127:0] tag_read_data  [2];

  assign e5_tag_read = e5_lookup || e5_fill_read || e5_scrub_read;

  always_comb begin
    new_tag_way                            = '0;
    new_tag_way[TW_PTAG_LSB +: PTAG_W]     = e5_page[PAGE_W-1:10];
    new_tag_way[TW_SIZE_LSB +: SIZE_W]     = e5_size;
    new_tag_way[TW_GEN_LSB +: GEN_W]       = e5_gen;
    new_tag_way[TW_REGION_LSB +: REGION_W] = e5_region;
    new_tag_way[TW_VALID_BIT]              = 1'b1;
  end

  // the partner way goes back as it was read
  always_comb begin
    fill_tag_row = tag_row[fill_victim[1]];
    if (fill_victim[0]) begin
      fill_tag_row[127:64] = new_tag_way;
    end else begin
      fill_tag_row[63:0] = new_tag_way;
    end
  end

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      scrub_tag_row[row] = tag_row[row];
      for (int half = 0; half < 2; half++) begin
        if (tag_row[row][64 * half + TW_REGION_LSB +: REGION_W] == scrub_target) begin
          scrub_tag_row[row][64 * half + TW_VALID_BIT] = 1'b0;
        end
      end
    end
  end

  assign tag_enable[0] = init_write || e5_tag_read || e5_scrub_write || (e5_fill_write && !fill_victim[1]);
  assign tag_enable[1] = init_write || e5_tag_read || e5_scrub_write || (e5_fill_write && fill_victim[1]);
  assign tag_write     = init_write || e5_scrub_write || e5_fill_write;
  assign tag_address   = init_write ? init_row : e5_set;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      if (init_write) begin
        tag_write_data[row] = '0;
      end else if (e5_scrub_write) begin
        tag_write_data[row] = scrub_tag_row[row];
      end else begin
        tag_write_data[row] = fill_tag_row;
      end
    end
  end

  atc_ram_256x128 u_tag0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable[0]),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data[0]),
    .read_data  (tag_read_data[0])
  );

  atc_ram_256x128 u_tag1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (tag_enable[1]),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data[1]),
    .read_data  (tag_read_data[1])
  );

  // E6 STAGE
  logic         e6_lookup;
  logic         e6_fill_read;
  logic         e6_fill_write;
  logic         e6_scrub_read;
  logic         e6_port;
  logic [15:0]  e6_tag;
  logic [3:0]   e6_access;
  logic [7:0]   e6_region;
  logic [15:0]  e6_gen;
  logic [1:0]   e6_size;
  logic [39:0]  e6_page;
  logic [7:0]   e6_set;
  logic [17:0]  e6_iova_low;
  logic         e6_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      e6_lookup     <= 1'b0;
      e6_fill_read  <= 1'b0;
      e6_fill_write <= 1'b0;
      e6_scrub_read <= 1'b0;
    end else begin
      e6_lookup     <= e5_lookup;
      e6_fill_read  <= e5_fill_read;
      e6_fill_write <= e5_fill_write;
      e6_scrub_read <= e5_scrub_read;
    end
  end

  always_ff @(posedge clk) begin
    if (e5_lookup) begin
      e6_port     <= e5_port;
      e6_tag      <= e5_tag;
      e6_access   <= e5_access;
      e6_iova_low <= e5_iova_low;
      e6_epoch    <= e5_epoch;
    end
    if (e5_lookup || e5_fill_read || e5_fill_write) begin
      e6_region <= e5_region;
      e6_gen    <= e5_gen;
      e6_size   <= e5_size;
      e6_page   <= e5_page;
      e6_set    <= e5_set;
    end
  end

  // WAY COMPARE (E7)
  // The compare works on the macro outputs directly. It is a flat equality
  // of 56 bits a way, with no arithmetic behind it.
  logic [3:0]  way_hit;
  logic [63:0] tag_way [4];

  always_comb begin
    tag_way[0] = tag_read_data[0][63:0];
    tag_way[1] = tag_read_data[0][127:64];
    tag_way[2] = tag_read_data[1][63:0];
    tag_way[3] = tag_read_data[1][127:64];
    for (int way = 0; way < 4; way++) begin
      way_hit[way] = tag_way[way][TW_VALID_BIT]
                     && tag_way[way][TW_REGION_LSB +: REGION_W] == e6_region
                     && tag_way[way][TW_GEN_LSB +: GEN_W] == e6_gen
                     && tag_way[way][TW_SIZE_LSB +: SIZE_W] == e6_size
                     && tag_way[way][TW_PTAG_LSB +: PTAG_W] == e6_page[PAGE_W-1:10];
    end
  end

  always_ff @(posedge clk) begin
    if (e6_fill_read || e6_scrub_read) begin
      tag_row[0] <= tag_read_data[0];
      tag_row[1] <= tag_read_data[1];
    end
  end

  // E7 STAGE
  logic         e7_lookup;
  logic         e7_fill_read;
  logic         e7_fill_write;
  logic [3:0]   e7_hit;
  logic         e7_port;
  logic [15:0]  e7_tag;
  logic [3:0]   e7_access;
  logic [7:0]   e7_region;
  logic [15:0]  e7_gen;
  logic [1:0]   e7_size;
  logic [39:0]  e7_page;
  logic [7:0]   e7_set;
  logic [17:0]  e7_iova_low;
  logic         e7_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      e7_lookup     <= 1'b0;
      e7_fill_read  <= 1'b0;
      e7_fill_write <= 1'b0;
    end else begin
      e7_lookup     <= e6_lookup;
      e7_fill_read  <= e6_fill_read;
      e7_fill_write <= e6_fill_write;
    end
  end

  always_ff @(posedge clk) begin
    if (e6_lookup || e6_fill_read) begin
      e7_hit <= way_hit;
    end
    if (e6_lookup) begin
      e7_port     <= e6_port;
      e7_tag      <= e6_tag;
      e7_access   <= e6_access;
      e7_iova_low <= e6_iova_low;
      e7_epoch    <= e6_epoch;
      e7_region   <= e6_region;
      e7_gen      <= e6_gen;
      e7_size     <= e6_size;
      e7_page     <= e6_page;
    end
    if (e6_lookup || e6_fill_read || e6_fill_write) begin
      e7_set <= e6_set;
    end
  end

  // HIT WAY AND FILL VICTIM
  // The victim is the way that already holds the page, else the lowest
  // invalid way, else the way named by the round-robin counter.
  logic       e7_hit_any;
  logic [1:0] e7_hit_way;
  logic [3:0] way_valid;
  logic [1:0] victim;
  logic       victim_by_counter;
  logic [1:0] replace_counter;

  assign e7_hit_any = |e7_hit;

  always_comb begin
    e7_hit_way = '0;
    for (int way = 0; way < 4; way++) begin
      if (e7_hit[way]) begin
        e7_hit_way = e7_hit_way | 2'(way);
      end
    end
  end

  always_comb begin
    way_valid[0] = tag_row[0][TW_VALID_BIT];
    way_valid[1] = tag_row[0][64 + TW_VALID_BIT];
    way_valid[2] = tag_row[1][TW_VALID_BIT];
    way_valid[3] = tag_row[1][64 + TW_VALID_BIT];
  end

  always_comb begin
    victim_by_counter = 1'b0;
    if (e7_hit_any) begin
      victim = e7_hit_way;
    end else if (!way_valid[0]) begin
      victim = 2'd0;
    end else if (!way_valid[1]) begin
      victim = 2'd1;
    end else if (!way_valid[2]) begin
      victim = 2'd2;
    end else if (!way_valid[3]) begin
      victim = 2'd3;
    end else begin
      victim            = replace_counter;
      victim_by_counter = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replace_counter <= '0;
    end else if (e7_fill_read && victim_by_counter) begin
      replace_counter <= replace_counter + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (e7_fill_read) begin
      fill_victim <= victim;
    end
  end

  // MISS OR MERGE (E8)
  assign lookup_miss = e7_lookup && !e7_hit_any;

  atc_miss_queue #(
    .MISSQ_DEPTH (MISSQ_DEPTH)
  ) u_miss_queue (
    .clk             (clk),
    .reset           (reset),
    .lookup_miss     (lookup_miss),
    .lookup_port     (e7_port),
    .lookup_tag      (e7_tag),
    .lookup_access   (e7_access),
    .lookup_region   (e7_region),
    .lookup_gen      (e7_gen),
    .lookup_size     (e7_size),
    .lookup_page     (e7_page),
    .lookup_set      (e7_set),
    .lookup_iova_low (e7_iova_low),
    .lookup_epoch    (e7_epoch),
    .free_entries    (free_entries),
    .free_requests   (free_requests),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_entry      (miss_entry),
    .miss_region     (miss_region),
    .miss_vpn        (miss_vpn),
    .miss_size       (miss_size),
    .miss_access     (miss_access),
    .fill_enable     (fill_enable),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_entry      (fill_entry),
    .fill_frame      (fill_frame),
    .fill_attr       (fill_attr),
    .fill_fault      (fill_fault),
    .fill_dropped    (fill_dropped),
    .inv_valid       (inv_valid),
    .inv_region      (inv_region),
    .install_ahead   (install_ahead),
    .install_valid   (install_valid),
    .install_write   (install_write),
    .install_region  (install_region),
    .install_gen     (install_gen),
    .install_size    (install_size),
    .install_page    (install_page),
    .install_set     (install_set),
    .install_frame   (install_frame),
    .install_attr    (install_attr),
    .answer_room     (answer_room),
    .answer_valid    (answer_valid),
    .answer_port     (answer_port),
    .answer_tag      (answer_tag),
    .answer_frame    (answer_frame),
    .answer_attr     (answer_attr),
    .answer_fault    (answer_fault),
    .answer_epoch    (answer_epoch),
    .busy            (miss_queue_busy)
  );

  // FRAME MACROS (E8)
  // Only the macro holding the hit way, or the fill's victim way, is read.
  logic         lookup_frame_read;
  logic [1:0]   frame_enable;
  logic [127:0] frame_row;            // victim frame row registered at e9
  logic [63:0]  new_frame_way;
  logic [127:0] frame_write_data;
  logic [127:0] frame_read_data [2];

  assign lookup_frame_read = e7_lookup && e7_hit_any;

  assign frame_enable[0] = (lookup_frame_read && !e7_hit_way[1])
                           || (e7_fill_read && !victim[1])
                           || (e7_fill_write && !fill_victim[1]);
  assign frame_enable[1] = (lookup_frame_read && e7_hit_way[1])
                           || (e7_fill_read && victim[1])
                           || (e7_fill_write && fill_victim[1]);

  always_comb begin
    new_frame_way                          = '0;
    new_frame_way[FW_FRAME_LSB +: FRAME_W] = install_frame;
    new_frame_way[FW_ATTR_LSB +: ATTR_W]   = install_attr;
    frame_write_data                       = frame_row;
    if (fill_victim[0]) begin
      frame_write_data[127:64] = new_frame_way;
    end else begin
      frame_write_data[63:0] = new_frame_way;
    end
  end

  atc_ram_256x128 u_frame0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (frame_enable[0]),
    .write      (e7_fill_write),
    .address    (e7_set),
    .write_data (frame_write_data),
    .read_data  (frame_read_data[0])
  );

  atc_ram_256x128 u_frame1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (frame_enable[1]),
    .write      (e7_fill_write),
    .address    (e7_set),
    .write_data (frame_write_data),
    .read_data  (frame_read_data[1])
  );

  // E8 STAGE
  logic         e8_lookup;
  logic         e8_fill_read;
  logic [1:0]   e8_way;
  logic         e8_port;
  logic [15:0]  e8_tag;
  logic [3:0]   e8_access;
  logic [1:0]   e8_size;
  logic [17:0]  e8_iova_low;
  logic         e8_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      e8_lookup    <= 1'b0;
      e8_fill_read <= 1'b0;
    end else begin
      e8_lookup    <= lookup_frame_read;
      e8_fill_read <= e7_fill_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_frame_read || e7_fill_read) begin
      e8_way <= e7_fill_read ? victim : e7_hit_way;
    end
    if (lookup_frame_read) begin
      e8_port     <= e7_port;
      e8_tag      <= e7_tag;
      e8_access   <= e7_access;
      e8_size     <= e7_size;
      e8_iova_low <= e7_iova_low;
      e8_epoch    <= e7_epoch;
    end
  end

  // WAY SELECT AND RESPONSE (E9)
  logic [127:0] e8_frame_row;
  logic [63:0]  e8_frame_way;
  logic [39:0]  hit_frame;
  logic [15:0]  hit_attr;
  logic [7:0]   hit_fault;

  assign e8_frame_row = frame_read_data[e8_way[1]];
  assign e8_frame_way = e8_way[0] ? e8_frame_row[127:64] : e8_frame_row[63:0];

  atc_response_format u_hit_format (
    .page_frame (e8_frame_way[FW_FRAME_LSB +: FRAME_W]),
    .page_attr  (e8_frame_way[FW_ATTR_LSB +: ATTR_W]),
    .walk_fault (8'h00),
    .page_size  (e8_size),
    .iova_low   (e8_iova_low),
    .access     (e8_access),
    .frame      (hit_frame),
    .attr       (hit_attr),
    .fault      (hit_fault)
  );

  always_ff @(posedge clk) begin
    if (e8_fill_read) begin
      frame_row <= e8_frame_row;
    end
  end

  // OUTPUT QUEUES
  // A queue word is {epoch, fault, attr, frame, tag}.
  localparam int WORD_W = 1 + FAULT_W + ATTR_W + FRAME_W + TAG_W;

  logic [WORD_W-1:0] hit_word;
  logic [WORD_W-1:0] answer_word;
  logic [WORD_W-1:0] tx_word;
  logic [WORD_W-1:0] rx_word;
  logic [3:0]        tx_count;
  logic [3:0]        rx_count;

  assign hit_word    = {e8_epoch, hit_fault, hit_attr, hit_frame, e8_tag};
  assign answer_word = {answer_epoch, answer_fault, answer_attr, answer_frame, answer_tag};

  atc_output_queue #(
    .DEPTH (8),
    .WIDTH (WORD_W)
  ) u_tx_queue (
    .clk          (clk),
    .reset        (reset),
    .first_valid  (e8_lookup && !e8_port),
    .first_data   (hit_word),
    .second_valid (answer_valid && !answer_port),
    .second_data  (answer_word),
    .head_valid   (tx_rsp_valid),
    .head_data    (tx_word),
    .head_ready   (tx_rsp_ready),
    .count        (tx_count)
  );

  atc_output_queue #(
    .DEPTH (8),
    .WIDTH (WORD_W)
  ) u_rx_queue (
    .clk          (clk),
    .reset        (reset),
    .first_valid  (e8_lookup && e8_port),
    .first_data   (hit_word),
    .second_valid (answer_valid && answer_port),
    .second_data  (answer_word),
    .head_valid   (rx_rsp_valid),
    .head_data    (rx_word),
    .head_ready   (rx_rsp_ready),
    .count        (rx_count)
  );

  assign {tx_rsp_epoch, tx_rsp_fault, tx_rsp_attr, tx_rsp_frame, tx_rsp_tag} = tx_word;
  assign {rx_rsp_epoch, rx_rsp_fault, rx_rsp_attr, rx_rsp_frame, rx_rsp_tag} = rx_word;

  // QUEUE RESERVATION
  // A claim is a queue word or a lookup of that port between e6 and e8. The
  // lookup at e5, the answer being formatted and a lookup that may arrive
  // in this cycle (its port is unknown until the edge) are added on top.
  // Lookups leave one place free for answers. The answer pick uses the sum
  // of the previous cycle, which bounds this one, to keep lkp_ready and the
  // claim counters out of the pick path.
  logic [3:0] claims         [2];
  logic [1:0] claim_entry;
  logic [1:0] claim_answer;
  logic [1:0] claim_leave;
  logic [1:0] claim_pop;
  logic [4:0] claims_pending [2];
  logic [1:0] pending_low;      // last cycle's pending sum at most 5
  logic [1:0] pending_six;      // last cycle's pending sum exactly 6
  logic [1:0] lookup_room;

  assign claim_entry[0]  = e5_lookup && !e5_port;
  assign claim_entry[1]  = e5_lookup && e5_port;
  assign claim_answer[0] = answer_valid && !answer_port;
  assign claim_answer[1] = answer_valid && answer_port;
  assign claim_leave[0]  = lookup_miss && !e7_port;
  assign claim_leave[1]  = lookup_miss && e7_port;
  assign claim_pop[0]    = tx_rsp_valid && tx_rsp_ready;
  assign claim_pop[1]    = rx_rsp_valid && rx_rsp_ready;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      claims_pending[port] = 5'(claims[port]) + 5'(claim_entry[port]) + 5'(claim_answer[port]) + 5'(lkp_ready);
      lookup_room[port]    = claims_pending[port] <= 5'd6;
      answer_room[port]    = pending_low[port] || (pending_six[port] && !claim_answer[port]);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (reset) begin
        claims[port]      <= '0;
        pending_low[port] <= 1'b0;
        pending_six[port] <= 1'b0;
      end else begin
        claims[port] <= claims[port]
                        + 4'(claim_entry[port])
                        + 4'(claim_answer[port])
                        - 4'(claim_pop[port])
                        - 4'(claim_leave[port]);
        pending_low[port] <= claims_pending[port] <= 5'd5;
        pending_six[port] <= claims_pending[port] == 5'd6;
      end
    end
  end

  // LOOKUP READY
  // Lookups between e5 and e7 may still miss, and each would need an entry
  // and a request slot. The lookup that may arrive in this cycle counts too.
  logic [2:0] miss_exposure;
  logic       missq_room;
  logic       ready_next;

  assign miss_exposure = 3'(e5_lookup) + 3'(e6_lookup) + 3'(e7_lookup) + 3'(lkp_ready);
  assign missq_room    = free_entries > 5'(miss_exposure) && free_requests > 5'(miss_exposure);
  assign ready_next    = !reset
                         && !init_continues
                         && !scrub_hold
                         && !install_ahead
                         && &lookup_room
                         && missq_room;
  assign fill_enable   = !reset && !init_continues && !scrub_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      lkp_ready <= 1'b0;
    end else begin
      lkp_ready <= ready_next;
    end
  end

  // STATUS
  // busy leaves the slice from a flop, because at the top it reaches the root
  // clock gate's enable. The top keeps the gate open for the cycle after a
  // wake-up, while this register catches up.
  logic busy_next;

  assign busy_next = init_active
                || scrub_active
                || scrub_done
                || e5_lookup || e5_fill_read || e5_fill_write || e5_scrub_read || e5_scrub_write
                || e6_lookup || e6_fill_read || e6_fill_write || e6_scrub_read
                || e7_lookup || e7_fill_read || e7_fill_write
                || e8_lookup || e8_fill_read
                || tx_rsp_valid
                || rx_rsp_valid
                || miss_queue_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // SCAN
  assign scan_out = '0;

  // CHECK ARMING
  // The checks start once reset has been seen, so that a run from a random
  // start state is not judged before reset acts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (32'(lookup_take) + 32'(install_valid) + 32'(scrub_read_slot || scrub_write_slot) <= 1);
      assert (!(install_valid && lkp_ready));
      assert (!(e5_tag_read && init_write));
      assert (32'(claims[0]) + 32'(claim_entry[0]) + 32'(claim_answer[0]) <= 8);
      assert (32'(claims[1]) + 32'(claim_entry[1]) + 32'(claim_answer[1]) <= 8);
      assert (32'(tx_count) + 32'(e6_lookup && !e6_port)
              + 32'(e7_lookup && !e7_port) + 32'(e8_lookup && !e8_port) == 32'(claims[0]));
      assert (32'(rx_count) + 32'(e6_lookup && e6_port)
              + 32'(e7_lookup && e7_port) + 32'(e8_lookup && e8_port) == 32'(claims[1]));
    end
  end

endmodule
