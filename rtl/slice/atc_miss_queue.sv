// Walk entries, request slots, walk issue, fill install sequence and fill answers of one slice.
module atc_miss_queue
  import atc_pkg::*;
#(
  parameter int MISSQ_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,

  // LOOKUP MISSES (DECIDED AT E8)
  input  logic         lookup_miss,
  input  logic         lookup_port,
  input  logic [15:0]  lookup_tag,
  input  logic [3:0]   lookup_access,
  input  logic [7:0]   lookup_region,
  input  logic [15:0]  lookup_gen,
  input  logic [1:0]   lookup_size,
  input  logic [39:0]  lookup_page,
  input  logic [7:0]   lookup_set,
  input  logic [17:0]  lookup_iova_low,
  input  logic         lookup_epoch,
  output logic [4:0]   free_entries,
  output logic [4:0]   free_requests,

  // WALKS
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [3:0]   miss_entry,
  output logic [7:0]   miss_region,
  output logic [39:0]  miss_vpn,
  output logic [1:0]   miss_size,
  output logic [3:0]   miss_access,

  // FILLS
  input  logic         fill_enable,     // 0 in reset, init and scrub
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [3:0]   fill_entry,
  input  logic [39:0]  fill_frame,
  input  logic [15:0]  fill_attr,
  input  logic [7:0]   fill_fault,
  output logic         fill_dropped,

  // INVALIDATION
  input  logic         inv_valid,
  input  logic [7:0]   inv_region,

  // INSTALL SLOTS
  output logic         install_ahead,   // lkp_ready must be low in the next cycle
  output logic         install_valid,   // slot enters the input register at this edge
  output logic         install_write,   // 0 read slot, 1 write slot
  output logic [7:0]   install_region,
  output logic [15:0]  install_gen,
  output logic [1:0]   install_size,
  output logic [39:0]  install_page,
  output logic [7:0]   install_set,
  output logic [39:0]  install_frame,
  output logic [15:0]  install_attr,

  // ANSWERS
  input  logic [1:0]   answer_room,     // per port: an unreserved queue place
  output logic         answer_valid,
  output logic         answer_port,
  output logic [15:0]  answer_tag,
  output logic [39:0]  answer_frame,
  output logic [15:0]  answer_attr,
  output logic [7:0]   answer_fault,
  output logic         answer_epoch,

  output logic         busy
);

  localparam int REQUESTS = 16;

  localparam logic [1:0] ENTRY_FREE    = 2'd0;
  localparam logic [1:0] ENTRY_WAIT    = 2'd1;
  localparam logic [1:0] ENTRY_FILLING = 2'd2;
  localparam logic [1:0] ENTRY_ANSWER  = 2'd3;

  // WALK ENTRIES
  logic [1:0]  entry_state      [MISSQ_DEPTH];
  logic        entry_no_install [MISSQ_DEPTH];
  logic        entry_sent       [MISSQ_DEPTH];   // walk handed to the top
  logic [7:0]  entry_region     [MISSQ_DEPTH];
  logic [15:0] entry_gen        [MISSQ_DEPTH];
  logic [1:0]  entry_size       [MISSQ_DEPTH];
  logic [39:0] entry_page       [MISSQ_DEPTH];
  logic [7:0]  entry_set        [MISSQ_DEPTH];
  logic [39:0] entry_frame      [MISSQ_DEPTH];
  logic [15:0] entry_attr       [MISSQ_DEPTH];
  logic [7:0]  entry_fault      [MISSQ_DEPTH];

  logic [MISSQ_DEPTH-1:0] entry_free;
  logic [MISSQ_DEPTH-1:0] entry_open;        // WAIT or FILLING: merges allowed
  logic [MISSQ_DEPTH-1:0] entry_answering;
  logic [MISSQ_DEPTH-1:0] entry_has_request;

  // REQUEST SLOTS
  logic [REQUESTS-1:0] request_used;
  logic                request_port     [REQUESTS];
  logic [15:0]         request_tag      [REQUESTS];
  logic [3:0]          request_access   [REQUESTS];
  logic [17:0]         request_iova_low [REQUESTS];
  logic                request_epoch    [REQUESTS];
  logic [MISSQ_DEPTH-1:0] request_entry [REQUESTS];   // decoded

  // ENTRY STATUS
  always_comb begin
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      entry_free[e]        = entry_state[e] == ENTRY_FREE;
      entry_open[e]        = entry_state[e] == ENTRY_WAIT || entry_state[e] == ENTRY_FILLING;
      entry_answering[e]   = entry_state[e] == ENTRY_ANSWER;
      entry_has_request[e] = 1'b0;
      for (int k = 0; k < REQUESTS; k++) begin
        if (request_used[k] && request_entry[k][e]) begin
          entry_has_request[e] = 1'b1;
        end
      end
    end
  end

  // FREE COUNTS
  // Kept as counters so that lkp_ready reads a register. A cycle takes at
  // most one entry and one request slot, but may free several entries.
  logic [MISSQ_DEPTH-1:0] entry_release;
  logic [4:0]             released_entries;

  always_comb begin
    released_entries = '0;
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      entry_release[e] = entry_answering[e] && !entry_has_request[e];
      released_entries = released_entries + 5'(entry_release[e]);
    end
  end

  // MERGE OR ALLOCATE
  logic [MISSQ_DEPTH-1:0] merge_match;
  logic                   merge_found;
  logic [MISSQ_DEPTH-1:0] first_free_entry;
  logic [3:0]             first_free_index;
  logic [MISSQ_DEPTH-1:0] allocate_entry;
  logic [MISSQ_DEPTH-1:0] store_entry;       // key written before the merge is known
  logic                   allocate;
  logic [REQUESTS-1:0]    first_free_request;
  logic [REQUESTS-1:0]    allocate_request;
  logic [MISSQ_DEPTH-1:0] target_entry;

  always_comb begin
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      merge_match[e] = entry_open[e]
                       && entry_region[e] == lookup_region
                       && entry_gen[e] == lookup_gen
                       && entry_size[e] == lookup_size
                       && entry_page[e] == lookup_page;
    end
  end

  assign merge_found = |merge_match;

  atc_lowest_one #(
    .WIDTH   (MISSQ_DEPTH),
    .INDEX_W (ENTRY_W)
  ) u_free_entry (
    .requests (entry_free),
    .first    (first_free_entry),
    .below    (),
    .index    (first_free_index),
    .found    ()
  );

  atc_lowest_one #(
    .WIDTH   (REQUESTS),
    .INDEX_W (4)
  ) u_free_request (
    .requests (~request_used),
    .first    (first_free_request),
    .below    (),
    .index    (),
    .found    ()
  );

  assign allocate         = lookup_miss && !merge_found;
  assign allocate_entry   = allocate ? first_free_entry : '0;
  assign store_entry      = lookup_miss ? first_free_entry : '0;
  assign allocate_request = lookup_miss ? first_free_request : '0;
  assign target_entry     = merge_found ? merge_match : first_free_entry;

  // FILL INTAKE
  // Fills are registered first, with the entry decoded, and judged in the
  // next cycle against the entry state. Each entry takes its own decision,
  // so the wide result and state enables need no common signal. A fill for
  // an entry whose walk has not yet left the slice cannot be genuine and is
  // dropped like one for a free entry. The walker arbiter at the top drops
  // fills for walks that wait in its own registers.
  logic                   fill_held;
  logic [MISSQ_DEPTH-1:0] fill_match;
  logic [39:0]            fill_held_frame;
  logic [15:0]            fill_held_attr;
  logic [7:0]             fill_held_fault;
  logic                   fill_faulted;
  logic                   fill_take;
  logic [MISSQ_DEPTH-1:0] entry_fill_ok;
  logic [MISSQ_DEPTH-1:0] entry_fill_direct;   // fault or no-install: answers without slots
  logic [MISSQ_DEPTH-1:0] entry_fill_install;
  logic                   fill_drop;
  logic                   fill_install;
  logic                   fill_done;
  logic                   fill_held_next;
  logic                   install_idle;

  logic [2:0]             install_step;
  logic [MISSQ_DEPTH-1:0] install_match;

  assign fill_take    = fill_valid && fill_ready;
  assign install_idle = install_step == 3'd0 || install_step == 3'd7;

  always_comb begin
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      entry_fill_ok[e]      = fill_held && fill_match[e] && entry_state[e] == ENTRY_WAIT && entry_sent[e];
      entry_fill_direct[e]  = entry_fill_ok[e] && (fill_faulted || entry_no_install[e]);
      entry_fill_install[e] = entry_fill_ok[e] && !fill_faulted && !entry_no_install[e] && install_idle;
    end
  end

  assign fill_drop      = fill_held && !(|entry_fill_ok);
  assign fill_install   = |entry_fill_install;
  assign fill_done      = fill_drop || |entry_fill_direct || fill_install;
  assign fill_held_next = fill_take || (fill_held && !fill_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_held    <= 1'b0;
      fill_ready   <= 1'b0;
      fill_dropped <= 1'b0;
    end else begin
      fill_held    <= fill_held_next;
      fill_ready   <= fill_enable && !fill_held_next;
      fill_dropped <= fill_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      for (int e = 0; e < MISSQ_DEPTH; e++) begin
        fill_match[e] <= fill_entry == ENTRY_W'(e);
      end
      fill_held_frame <= fill_frame;
      fill_held_attr  <= fill_attr;
      fill_held_fault <= fill_fault;
      fill_faulted    <= fill_fault != FAULT_NONE;
    end
  end

  // INSTALL SEQUENCE
  // Step 1 puts the read slot into the input register and step 4 the write
  // slot, three cycles later. Step 6 ends merging (the last lookup that
  // read the old tags decides at this edge). Step 7 is the frame write of
  // the write slot, so the install data must be held through it.
  assign install_ahead = fill_install || install_step == 3'd3;
  assign install_valid = install_step == 3'd1 || install_step == 3'd4;
  assign install_write = install_step == 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      install_step <= '0;
    end else if (fill_install) begin
      install_step <= 3'd1;
    end else if (install_step != 3'd0) begin
      install_step <= install_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_install) begin
      install_match <= fill_match;
      install_frame <= fill_held_frame;
      install_attr  <= fill_held_attr;
    end
  end

  always_comb begin
    install_region = '0;
    install_gen    = '0;
    install_size   = '0;
    install_page   = '0;
    install_set    = '0;
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      install_region = install_region | (install_match[e] ? entry_region[e] : '0);
      install_gen    = install_gen | (install_match[e] ? entry_gen[e] : '0);
      install_size   = install_size | (install_match[e] ? entry_size[e] : '0);
      install_page   = install_page | (install_match[e] ? entry_page[e] : '0);
      install_set    = install_set | (install_match[e] ? entry_set[e] : '0);
    end
  end

  // WALK ORDER
  // Walks leave in miss order. Every entry is queued once while in WAIT,
  // so MISSQ_DEPTH places always suffice. The oldest walk is kept decoded
  // in a head register, so the walk output reads the entry fields directly.
  logic [3:0]             walk_queue_entry  [MISSQ_DEPTH];
  logic [3:0]             walk_queue_access [MISSQ_DEPTH];
  logic [3:0]             walk_read;
  logic [3:0]             walk_next_read;
  logic [3:0]             walk_write;
  logic [4:0]             walk_count;
  logic [4:0]             walk_remaining;
  logic                   walk_load;
  logic                   walk_taken;
  logic                   walk_head_load;
  logic [MISSQ_DEPTH-1:0] walk_head;
  logic [3:0]             walk_head_index;
  logic [3:0]             walk_head_access;
  logic [3:0]             walk_next_index;
  logic [3:0]             walk_next_access;

  assign walk_load      = walk_count != '0 && (!miss_valid || miss_ready);
  assign walk_taken     = miss_valid && miss_ready;
  assign walk_remaining = walk_count - 5'(walk_load);
  assign walk_head_load = walk_load || (walk_count == '0 && allocate);

  always_comb begin
    if (!walk_load) begin
      walk_next_read = walk_read;
    end else if (walk_read == 4'(MISSQ_DEPTH - 1)) begin
      walk_next_read = '0;
    end else begin
      walk_next_read = walk_read + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_read  <= '0;
      walk_write <= '0;
      walk_count <= '0;
    end else begin
      if (allocate) begin
        walk_write <= walk_write == 4'(MISSQ_DEPTH - 1) ? '0 : walk_write + 4'd1;
      end
      walk_read  <= walk_next_read;
      walk_count <= walk_remaining + 5'(allocate);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < MISSQ_DEPTH; index++) begin
      if (allocate && walk_write == 4'(index)) begin
        walk_queue_entry[index]  <= first_free_index;
        walk_queue_access[index] <= lookup_access;
      end
    end
  end

  // a walk queued into an empty queue goes straight to the head
  // Both outcomes of the walk handshake are prepared before miss_ready
  // settles, because miss_ready arrives late from the walker arbiter.
  logic [3:0]             walk_step_read;
  logic [3:0]             walk_stay_index;
  logic [3:0]             walk_stay_access;
  logic [3:0]             walk_step_index;
  logic [3:0]             walk_step_access;
  logic [MISSQ_DEPTH-1:0] walk_stay_head;
  logic [MISSQ_DEPTH-1:0] walk_step_head;

  assign walk_step_read = walk_read == 4'(MISSQ_DEPTH - 1) ? '0 : walk_read + 4'd1;

  always_comb begin
    walk_stay_index  = first_free_index;
    walk_stay_access = lookup_access;
    walk_step_index  = first_free_index;
    walk_step_access = lookup_access;
    for (int index = 0; index < MISSQ_DEPTH; index++) begin
      if (walk_count != '0 && walk_read == 4'(index)) begin
        walk_stay_index  = walk_queue_entry[index];
        walk_stay_access = walk_queue_access[index];
      end
      if (walk_count > 5'd1 && walk_step_read == 4'(index)) begin
        walk_step_index  = walk_queue_entry[index];
        walk_step_access = walk_queue_access[index];
      end
    end
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      walk_stay_head[e] = walk_stay_index == ENTRY_W'(e);
      walk_step_head[e] = walk_step_index == ENTRY_W'(e);
    end
  end

  assign walk_next_index  = walk_load ? walk_step_index : walk_stay_index;
  assign walk_next_access = walk_load ? walk_step_access : walk_stay_access;

  always_ff @(posedge clk) begin
    if (walk_head_load) begin
      walk_head_index  <= walk_next_index;
      walk_head_access <= walk_next_access;
      walk_head        <= walk_load ? walk_step_head : walk_stay_head;
    end
  end

  // WALK OUTPUT
  logic [7:0]  head_region;
  logic [1:0]  head_size;
  logic [39:0] head_page;
  logic [39:0] head_vpn;

  always_comb begin
    head_region = '0;
    head_size   = '0;
    head_page   = '0;
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      head_region = head_region | (walk_head[e] ? entry_region[e] : '0);
      head_size   = head_size | (walk_head[e] ? entry_size[e] : '0);
      head_page   = head_page | (walk_head[e] ? entry_page[e] : '0);
    end
  end

  always_comb begin
    case (head_size)
      SIZE_64K: head_vpn = {head_page[35:0], 4'd0};
      SIZE_2M:  head_vpn = {head_page[30:0], 9'd0};
      SIZE_1G:  head_vpn = {head_page[21:0], 18'd0};
      default:  head_vpn = head_page;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
    end else if (walk_load) begin
      miss_valid <= 1'b1;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      miss_entry  <= walk_head_index;
      miss_region <= head_region;
      miss_vpn    <= head_vpn;
      miss_size   <= head_size;
      miss_access <= walk_head_access;
    end
  end

  // ANSWER SELECTION
  // A request becomes answerable in the cycle after its entry enters
  // ANSWER, which keeps the entry lookup out of the selection path. Each
  // port picks its own candidate by round robin over the slots, and the
  // queue room only chooses between the two picks at the end.
  logic [REQUESTS-1:0]    request_answerable;
  logic [REQUESTS-1:0]    request_in_answer;
  logic [REQUESTS-1:0]    answer_after;      // slots after the last one answered
  logic [REQUESTS-1:0]    port_candidate [2];
  logic [REQUESTS-1:0]    port_pick      [2];
  logic [REQUESTS-1:0]    port_below     [2];
  logic [1:0]             port_found;
  logic [1:0]             port_ready;
  logic                   answer_last_port;
  logic                   take_receive;
  logic                   take_transmit;
  logic [REQUESTS-1:0]    answer_pick;
  logic                   answer_pick_valid;
  logic                   answer_pick_port;
  logic [15:0]            pick_tag       [2];
  logic [3:0]             pick_access    [2];
  logic [17:0]            pick_iova_low  [2];
  logic [1:0]             pick_epoch;
  logic [MISSQ_DEPTH-1:0] pick_entry     [2];
  logic [MISSQ_DEPTH-1:0] answer_entry;      // decoded
  logic [17:0]            answer_iova_low;
  logic [3:0]             answer_access;

  always_comb begin
    for (int k = 0; k < REQUESTS; k++) begin
      request_in_answer[k]    = |(request_entry[k] & entry_answering);
      port_candidate[0][k]    = request_answerable[k] && !request_port[k];
      port_candidate[1][k]    = request_answerable[k] && request_port[k];
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port_pick
    logic [REQUESTS-1:0] upper_pick;
    logic [REQUESTS-1:0] upper_below;
    logic [REQUESTS-1:0] any_pick;
    logic [REQUESTS-1:0] any_below;
    logic                upper_found;

    atc_lowest_one #(
      .WIDTH   (REQUESTS),
      .INDEX_W (4)
    ) u_upper_pick (
      .requests (port_candidate[port] & answer_after),
      .first    (upper_pick),
      .below    (upper_below),
      .index    (),
      .found    (upper_found)
    );

    atc_lowest_one #(
      .WIDTH   (REQUESTS),
      .INDEX_W (4)
    ) u_any_pick (
      .requests (port_candidate[port]),
      .first    (any_pick),
      .below    (any_below),
      .index    (),
      .found    (port_found[port])
    );

    assign port_pick[port]  = upper_found ? upper_pick : any_pick;
    assign port_below[port] = upper_found ? upper_below : any_below;
  end

  // the ports alternate when both can take an answer
  assign port_ready        = port_found & answer_room;
  assign take_receive      = port_ready[1] && (!port_ready[0] || !answer_last_port);
  assign take_transmit     = port_ready[0] && !take_receive;
  assign answer_pick_valid = take_transmit || take_receive;
  assign answer_pick_port  = take_receive;
  assign answer_pick       = take_receive ? port_pick[1] : (take_transmit ? port_pick[0] : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid       <= 1'b0;
      answer_after       <= '1;
      answer_last_port   <= 1'b0;
      request_answerable <= '0;
    end else begin
      answer_valid       <= answer_pick_valid;
      request_answerable <= request_used & request_in_answer & ~answer_pick;
      if (answer_pick_valid) begin
        answer_after     <= take_receive ? port_below[1] : port_below[0];
        answer_last_port <= answer_pick_port;
      end
    end
  end

  // each port reads its own pick, so only the last select waits for the room
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      pick_tag[port]      = '0;
      pick_access[port]   = '0;
      pick_iova_low[port] = '0;
      pick_epoch[port]    = '0;
      pick_entry[port]    = '0;
      for (int k = 0; k < REQUESTS; k++) begin
        pick_tag[port]      = pick_tag[port] | (port_pick[port][k] ? request_tag[k] : '0);
        pick_access[port]   = pick_access[port] | (port_pick[port][k] ? request_access[k] : '0);
        pick_iova_low[port] = pick_iova_low[port] | (port_pick[port][k] ? request_iova_low[k] : '0);
        pick_epoch[port]    = pick_epoch[port] | (port_pick[port][k] && request_epoch[k]);
        pick_entry[port]    = pick_entry[port] | (port_pick[port][k] ? request_entry[k] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_pick_valid) begin
      answer_port     <= answer_pick_port;
      answer_tag      <= pick_tag[answer_pick_port];
      answer_access   <= pick_access[answer_pick_port];
      answer_iova_low <= pick_iova_low[answer_pick_port];
      answer_epoch    <= pick_epoch[answer_pick_port];
      answer_entry    <= pick_entry[answer_pick_port];
    end
  end

  // ANSWER FORMAT
  logic [39:0] result_frame;
  logic [15:0] result_attr;
  logic [7:0]  result_fault;
  logic [1:0]  result_size;

  always_comb begin
    result_frame = '0;
    result_attr  = '0;
    result_fault = '0;
    result_size  = '0;
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      result_frame = result_frame | (answer_entry[e] ? entry_frame[e] : '0);
      result_attr  = result_attr | (answer_entry[e] ? entry_attr[e] : '0);
      result_fault = result_fault | (answer_entry[e] ? entry_fault[e] : '0);
      result_size  = result_size | (answer_entry[e] ? entry_size[e] : '0);
    end
  end

  atc_response_format u_answer_format (
    .page_frame (result_frame),
    .page_attr  (result_attr),
    .walk_fault (result_fault),
    .page_size  (result_size),
    .iova_low   (answer_iova_low),
    .access     (answer_access),
    .frame      (answer_frame),
    .attr       (answer_attr),
    .fault      (answer_fault)
  );

  // REQUEST SLOT UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      request_used <= '0;
    end else begin
      request_used <= (request_used | allocate_request) & ~answer_pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < REQUESTS; k++) begin
      if (allocate_request[k]) begin
        request_port[k]     <= lookup_port;
        request_tag[k]      <= lookup_tag;
        request_access[k]   <= lookup_access;
        request_iova_low[k] <= lookup_iova_low;
        request_epoch[k]    <= lookup_epoch;
        request_entry[k]    <= target_entry;
      end
    end
  end

  // The late allocate and miss only select between two sums made ahead.
  logic [4:0] entries_after_release;
  logic [4:0] requests_after_answer;

  assign entries_after_release = free_entries + released_entries;
  assign requests_after_answer = free_requests + 5'(answer_pick_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_entries  <= 5'(MISSQ_DEPTH);
      free_requests <= 5'(REQUESTS);
    end else begin
      free_entries  <= allocate ? entries_after_release - 5'd1 : entries_after_release;
      free_requests <= lookup_miss ? requests_after_answer - 5'd1 : requests_after_answer;
    end
  end

  // ENTRY UPDATE
  // At most one of these events meets an entry at an edge, because each
  // starts from a different state.
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      if (reset) begin
        entry_state[e]      <= ENTRY_FREE;
        entry_no_install[e] <= 1'b0;
        entry_sent[e]       <= 1'b0;
      end else begin
        if (allocate_entry[e]) begin
          entry_state[e] <= ENTRY_WAIT;
        end else if (entry_fill_direct[e]) begin
          entry_state[e] <= ENTRY_ANSWER;
        end else if (entry_fill_install[e]) begin
          entry_state[e] <= ENTRY_FILLING;
        end else if (install_step == 3'd6 && install_match[e]) begin
          entry_state[e] <= ENTRY_ANSWER;
        end else if (entry_release[e]) begin
          entry_state[e] <= ENTRY_FREE;
        end

        if (allocate_entry[e]) begin
          entry_no_install[e] <= 1'b0;
        end else if (inv_valid && entry_state[e] == ENTRY_WAIT && entry_region[e] == inv_region) begin
          entry_no_install[e] <= 1'b1;
        end

        if (allocate_entry[e]) begin
          entry_sent[e] <= 1'b0;
        end else if (walk_taken && miss_entry == ENTRY_W'(e)) begin
          entry_sent[e] <= 1'b1;
        end
      end
    end
  end

  // The key goes into the first free entry on every miss. A merge leaves
  // that entry free, so the wide enable does not wait for the compare.
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      if (store_entry[e]) begin
        entry_region[e] <= lookup_region;
        entry_gen[e]    <= lookup_gen;
        entry_size[e]   <= lookup_size;
        entry_page[e]   <= lookup_page;
        entry_set[e]    <= lookup_set;
      end
      if (entry_fill_ok[e]) begin
        entry_frame[e] <= fill_held_frame;
        entry_attr[e]  <= fill_held_attr;
        entry_fault[e] <= fill_held_fault;
      end
    end
  end

  // STATUS
  assign busy = walk_count != '0
                || miss_valid
                || fill_held
                || fill_dropped
                || install_step != 3'd0
                || |entry_answering
                || answer_valid;

  // CHECKS
  logic [3:0] merge_count;
  logic [4:0] free_entry_count;
  logic [4:0] free_request_count;

  always_comb begin
    merge_count      = '0;
    free_entry_count = '0;
    for (int e = 0; e < MISSQ_DEPTH; e++) begin
      merge_count      = merge_count + 4'(merge_match[e]);
      free_entry_count = free_entry_count + 5'(entry_free[e]);
    end
    free_request_count = '0;
    for (int k = 0; k < REQUESTS; k++) begin
      free_request_count = free_request_count + 5'(!request_used[k]);
    end
  end

  // CHECK ARMING
  // The checks start once reset has been seen, so that a run from a random
  // start state is not judged before reset acts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (merge_count <= 4'd1);
      assert (free_entries == free_entry_count);
      assert (free_requests == free_request_count);
      assert (!lookup_miss || free_requests != '0);
      assert (!allocate || free_entries != '0);
      for (int e = 0; e < MISSQ_DEPTH; e++) begin
        assert (!(install_step == 3'd6 && install_match[e]) || entry_state[e] == ENTRY_FILLING);
      end
      for (int k = 0; k < REQUESTS; k++) begin
        assert (!request_used[k] || |(request_entry[k] & ~entry_free));
        assert (!request_answerable[k] || (request_used[k] && |(request_entry[k] & entry_answering)));
      end
      for (int e = 0; e < MISSQ_DEPTH; e++) begin
        assert (entry_free[e] || entry_answering[e] || entry_has_request[e]);
      end
    end
  end

endmodule
