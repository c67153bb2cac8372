// Ingress pipe of one port: skid buffer, table reads, checks and hash (e0 to e5).
module atc_ingress
  import atc_pkg::*;
  import atc_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open,             // 0 while init runs

  // REQUESTS
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_endpoint,
  input  logic [47:0]  req_offset,
  input  logic [15:0]  req_length,
  input  logic [3:0]   req_access,
  input  logic [15:0]  req_tag,
  output logic         req_accepted,

  // ENDPOINT TABLE PINS
  output logic         ep_enable,
  output logic         ep_write,
  output logic [7:0]   ep_address,
  output logic [63:0]  ep_write_data,
  input  logic [63:0]  ep_read_data,

  // REGION TABLE PINS
  output logic         rgn_enable,
  output logic         rgn_write,
  output logic [7:0]   rgn_address,
  output logic [127:0] rgn_write_data,
  input  logic [127:0] rgn_read_data,

  // TABLE ACCESS FROM THE REGISTER SIDE
  input  logic         table_ep_write,
  input  logic         table_rgn_write,
  input  logic         table_ep_read,    // transmit copy only
  input  logic         table_rgn_read,   // transmit copy only
  input  logic         table_busy,       // registered OR of the four above
  input  logic [7:0]   table_address,
  input  logic [127:0] table_write_data,

  // INVALIDATION
  input  logic         epoch,
  input  logic         hold,             // generation wrap: no region reads
  output logic         epoch_take,

  // QUEUES AT E5
  input  logic [3:0]   slice_full,
  input  logic [3:0]   slice_pop,        // head leaves this cycle
  input  logic         fault_full,
  output logic [3:0]   slice_push,
  output logic [3:0]   slice_write,      // lookup stored at this push
  output logic [3:0]   slice_write_last, // late_lookup stored into the last push's slot
  output logic [3:0]   slice_wake,       // a lookup heads for the slice, with room or not
  output logic         fault_push,
  output lookup_t      lookup,
  output lookup_t      late_lookup,
  output fault_t       fault
);

  // SKID BUFFER (E0)
  logic [91:0] skid_entry [2];
  logic        skid_write_index;
  logic        skid_read_index;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_pop;
  logic        head_valid;
  logic [7:0]  head_endpoint;
  logic [47:0] head_offset;
  logic [15:0] head_length;
  logic [3:0]  head_access;
  logic [15:0] head_tag;

  assign req_accepted = req_valid && req_ready;
  assign head_valid   = (skid_count != 2'd0);

  assign {head_endpoint, head_offset, head_length, head_access, head_tag} = skid_entry[skid_read_index];

  always_comb begin
    skid_count_next = skid_count;
    if (req_accepted && !skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop && !req_accepted) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_index <= 1'b0;
      skid_read_index  <= 1'b0;
      skid_count       <= 2'd0;
      req_ready        <= 1'b0;
    end else begin
      if (req_accepted) begin
        skid_write_index <= !skid_write_index;
      end
      if (skid_pop) begin
        skid_read_index <= !skid_read_index;
      end
      skid_count <= skid_count_next;
      req_ready  <= open && (skid_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (req_accepted) begin
      skid_entry[skid_write_index] <= {req_endpoint, req_offset, req_length, req_access, req_tag};
    end
  end

  // STALL
  // The pipe stalls only on registers: a table access, or a request that
  // found its queue full and waits in the spill register. The hash is then
  // off the stall's fan-out, which reaches every stage enable and both
  // macro enables.
  logic       spill_valid;
  logic       stall;
  logic       move_back;
  logic       move_front;
  logic       r3_valid;
  logic [1:0] hash_slice;

  assign stall      = table_busy || spill_valid;
  assign move_back  = !stall;
  assign move_front = !stall && !hold;
  assign skid_pop   = move_front && head_valid;

  // STAGE 1: ENDPOINT READ (E1)
  logic        r1_valid;
  logic [47:0] r1_offset;
  logic [15:0] r1_length_m1;
  logic        r1_length_zero;
  logic [3:0]  r1_access;
  logic [15:0] r1_tag;
  logic        r1_ep_held;
  logic [48:0] r1_ep_hold;         // valid, permissions, region, base 47:12

  logic [48:0] ep_fresh;
  logic [48:0] ep_source;

  assign ep_fresh  = {ep_read_data[EP_VALID_BIT], ep_read_data[59:56], ep_read_data[55:48], ep_read_data[47:12]};
  assign ep_source = r1_ep_held ? r1_ep_hold : ep_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid   <= 1'b0;
      r1_ep_held <= 1'b0;
    end else if (move_front) begin
      r1_valid   <= head_valid;
      r1_ep_held <= 1'b0;
    end else if (r1_valid && !r1_ep_held) begin
      r1_ep_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      r1_offset      <= head_offset;
      r1_length_m1   <= head_length - 16'd1;
      r1_length_zero <= (head_length == 16'd0);
      r1_access      <= head_access;
      r1_tag         <= head_tag;
    end
  end

  // The macro output is lost at the next access, so it is kept here while
  // the stage waits.
  always_ff @(posedge clk) begin
    if (!move_front && r1_valid && !r1_ep_held) begin
      r1_ep_hold <= ep_fresh;
    end
  end

  // STAGE 2: REGION READ (E2)
  logic        r2_valid;
  logic [47:0] r2_offset;
  logic [15:0] r2_length_m1;
  logic        r2_length_zero;
  logic [3:0]  r2_access;
  logic [15:0] r2_tag;
  logic        r2_epoch;
  logic [48:0] r2_ep;
  logic        r2_rg_held;
  logic [106:0] r2_rg_hold;        // valid, size, generation, length, base 51:12

  logic         region_read;
  logic [106:0] rg_fresh;
  logic [106:0] rg_source;

  assign region_read = move_front && r1_valid;
  assign epoch_take  = region_read;
  assign rg_fresh    = {rgn_read_data[RG_VALID_BIT], rgn_read_data[117:100], rgn_read_data[99:52], rgn_read_data[51:12]};
  assign rg_source   = r2_rg_held ? r2_rg_hold : rg_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid   <= 1'b0;
      r2_rg_held <= 1'b0;
    end else if (move_front) begin
      r2_valid   <= r1_valid;
      r2_rg_held <= 1'b0;
    end else if (move_back) begin
      r2_valid   <= 1'b0;
      r2_rg_held <= 1'b0;
    end else if (r2_valid && !r2_rg_held) begin
      r2_rg_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (region_read) begin
      r2_offset      <= r1_offset;
      r2_length_m1   <= r1_length_m1;
      r2_length_zero <= r1_length_zero;
      r2_access      <= r1_access;
      r2_tag         <= r1_tag;
      r2_epoch       <= epoch;
      r2_ep          <= ep_source;
    end
  end

  always_ff @(posedge clk) begin
    if (!move_back && r2_valid && !r2_rg_held) begin
      r2_rg_hold <= rg_fresh;
    end
  end

  // STAGE 3: OFFSETS (E3)
  logic [15:0] r3_tag;
  logic [3:0]  r3_access;
  logic        r3_epoch;
  logic        r3_ep_valid;
  logic [3:0]  r3_perm;
  logic [7:0]  r3_region;
  logic        r3_length_zero;
  logic [48:12] r3_offset;         // region offset, bit 48 is the overflow
  logic [49:0] r3_last;            // region offset of the last byte
  logic [4:0]  r3_tail;            // (offset 11:0 + length - 1) >> 12
  logic        r3_rg_valid;
  logic [1:0]  r3_size;
  logic [15:0] r3_gen;
  logic [47:0] r3_rg_length;
  logic [39:0] r3_rg_base;         // IOVA base 51:12

  logic [48:0] ep_base;
  logic [48:0] region_offset;
  logic [16:0] tail;
  logic        stage3_load;

  assign ep_base       = {1'b0, r2_ep[35:0], 12'd0};
  assign stage3_load   = move_back && r2_valid;
  assign region_offset = ep_base + {1'b0, r2_offset};
  assign tail          = {5'd0, r2_offset[11:0]} + {1'b0, r2_length_m1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else if (move_back) begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_load) begin
      r3_tag         <= r2_tag;
      r3_access      <= r2_access;
      r3_epoch       <= r2_epoch;
      r3_ep_valid    <= r2_ep[48];
      r3_perm        <= r2_ep[47:44];
      r3_region      <= r2_ep[43:36];
      r3_length_zero <= r2_length_zero;
      r3_offset      <= region_offset[48:12];
      r3_last        <= {1'b0, ep_base} + {2'b0, r2_offset} + {34'd0, r2_length_m1};
      r3_tail        <= tail[16:12];
      r3_rg_valid    <= rg_source[106];
      r3_size        <= rg_source[105:104];
      r3_gen         <= rg_source[103:88];
      r3_rg_length   <= rg_source[87:40];
      r3_rg_base     <= rg_source[39:0];
    end
  end

  // STAGE 4: IOVA AND CHECKS (E4)
  // The last byte is checked without a second 52-bit add. Because the bases
  // are 4 KiB aligned and the length is under 64 KiB, the last byte leaves the
  // first byte's page exactly when the carry out of IOVA bit 15 runs through
  // the page's remaining bits.
  logic [40:0] iova_first;         // IOVA bits 52:12 of the first byte
  logic [4:0]  nibble_sum;
  logic        carry16;            // first byte + length - 1 carries out of IOVA bit 15
  logic        iova_overflow;
  logic [39:0] page_by_size;
  logic        page_cross;
  logic        stage4_load;

  assign iova_first    = {1'b0, r3_rg_base} + {5'd0, r3_offset[47:12]};
  assign nibble_sum    = {1'b0, iova_first[3:0]} + r3_tail;
  assign carry16       = nibble_sum[4];
  assign iova_overflow = iova_first[40] || (carry16 && (&iova_first[39:4]));
  assign stage4_load   = move_back && r3_valid;

  always_comb begin
    case (r3_size)
      SIZE_4K: begin
        page_by_size = iova_first[39:0];
        page_cross   = (r3_tail != 5'd0);
      end
      SIZE_64K: begin
        page_by_size = {4'd0, iova_first[39:4]};
        page_cross   = carry16;
      end
      SIZE_2M: begin
        page_by_size = {9'd0, iova_first[39:9]};
        page_cross   = carry16 && (&iova_first[8:4]);
      end
      default: begin
        page_by_size = {18'd0, iova_first[39:18]};
        page_cross   = carry16 && (&iova_first[17:4]);
      end
    endcase
  end

  logic        r4_valid;
  logic [15:0] r4_tag;
  logic [3:0]  r4_access;
  logic        r4_epoch;
  logic [7:0]  r4_region;
  logic [15:0] r4_gen;
  logic [1:0]  r4_size;
  logic [39:0] r4_page;
  logic [17:0] r4_iova_low;        // IOVA bits 29:12
  logic        r4_ep_valid;
  logic        r4_rg_valid;
  logic        r4_denied;
  logic        r4_bounds;
  logic        r4_page_cross;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else if (move_back) begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_load) begin
      r4_tag        <= r3_tag;
      r4_access     <= r3_access;
      r4_epoch      <= r3_epoch;
      r4_region     <= r3_region;
      r4_gen        <= r3_gen;
      r4_size       <= r3_size;
      r4_page       <= page_by_size;
      r4_iova_low   <= iova_first[17:0];
      r4_ep_valid   <= r3_ep_valid;
      r4_rg_valid   <= r3_rg_valid;
      r4_denied     <= |(r3_access & ~r3_perm);
      r4_bounds     <= r3_length_zero || r3_offset[48] || (r3_last >= {2'b0, r3_rg_length}) || iova_overflow;
      r4_page_cross <= page_cross;
    end
  end

  // STAGE 5: HASH AND QUEUE CHOICE (E5)
  logic [9:0] hash_index;
  logic [7:0] fault_code;

  assign hash_index = r4_page[9:0] ^ r4_page[19:10] ^ r4_page[29:20] ^ r4_page[39:30] ^ {r4_region, 2'b00};
  assign hash_slice = hash_index[1:0];

  // FAULT PRIORITY
  always_comb begin
    if (!r4_ep_valid) begin
      fault_code = FAULT_ENDPOINT;
    end else if (!r4_rg_valid) begin
      fault_code = FAULT_REGION;
    end else if (r4_denied) begin
      fault_code = FAULT_PERMISSION;
    end else if (r4_bounds) begin
      fault_code = FAULT_BOUNDS;
    end else if (r4_page_cross) begin
      fault_code = FAULT_PAGE_CROSS;
    end else begin
      fault_code = FAULT_NONE;
    end
  end

  lookup_t e5_lookup;
  logic    e5_fault;
  logic    e5_room;
  logic    e5_leave;

  assign e5_lookup.tag      = r4_tag;
  assign e5_lookup.access   = r4_access;
  assign e5_lookup.region   = r4_region;
  assign e5_lookup.gen      = r4_gen;
  assign e5_lookup.size     = r4_size;
  assign e5_lookup.page     = r4_page;
  assign e5_lookup.set      = hash_index[9:2];
  assign e5_lookup.iova_low = r4_iova_low;
  assign e5_lookup.epoch    = r4_epoch;

  // A full slice queue whose head leaves in this cycle takes the request.
  logic e5_full;

  assign e5_fault = !r4_ep_valid || !r4_rg_valid || r4_denied || r4_bounds || r4_page_cross;
  assign e5_full  = e5_fault ? fault_full : slice_full[hash_slice];
  assign e5_room  = e5_fault ? !fault_full : !(slice_full[hash_slice] && !slice_pop[hash_slice]);
  assign e5_leave = r4_valid && move_back;

  // SPILL REGISTER
  // A request without room is parked here and the pipe stalls from the next
  // cycle until it has gone to its queue.
  lookup_t    spill_lookup;
  logic [7:0] spill_code;
  logic [1:0] spill_slice;
  logic       spill_fault;
  logic       spill_room;

  assign spill_room = spill_fault ? !fault_full : !(slice_full[spill_slice] && !slice_pop[spill_slice]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
    end else if (spill_valid) begin
      spill_valid <= !spill_room;
    end else begin
      spill_valid <= e5_leave && !e5_room;
    end
  end

  // Every request that meets a full queue is copied here, whether or not the
  // head leaves, so that the copy's enable waits on no partition pin. A
  // request that a leaving head let in is stored into its queue from here
  // in the next cycle.
  always_ff @(posedge clk) begin
    if (e5_leave && e5_full) begin
      spill_lookup <= e5_lookup;
      spill_code   <= fault_code;
      spill_slice  <= hash_slice;
      spill_fault  <= e5_fault;
    end
  end

  // QUEUE WRITE
  logic       out_valid;
  logic       out_fault;
  logic [1:0] out_slice;

  assign out_valid = spill_valid ? spill_room : (e5_leave && e5_room);
  assign out_fault = spill_valid ? spill_fault : e5_fault;
  assign out_slice = spill_valid ? spill_slice : hash_slice;
  assign lookup    = spill_valid ? spill_lookup : e5_lookup;

  assign fault.tag   = lookup.tag;
  assign fault.code  = spill_valid ? spill_code : fault_code;
  assign fault.epoch = lookup.epoch;

  // The fault queue's room is its registered full flag alone, so its push is
  // written without the slice queues' room, which waits on the slices' pops.
  assign fault_push = spill_valid ? (spill_fault && !fault_full) : (e5_leave && e5_fault && !fault_full);

  // LATE QUEUE WRITE
  logic       out_candidate;
  logic       late_valid;
  logic [1:0] late_slice;

  assign out_candidate = spill_valid || e5_leave;
  assign late_lookup   = spill_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= out_valid && !out_fault && slice_full[out_slice];
    end
    late_slice <= out_slice;
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_wake[slice]       = out_candidate && !out_fault && (out_slice == slice[1:0]);
      slice_push[slice]       = out_valid && !out_fault && (out_slice == slice[1:0]);
      slice_write[slice]      = out_candidate && !out_fault && (out_slice == slice[1:0]) && !slice_full[slice];
      slice_write_last[slice] = late_valid && (late_slice == slice[1:0]);
    end
  end

  // TABLE PINS
  // Reads of the pipe and accesses of the register side never share a
  // cycle, because a table access stalls the whole pipe.
  assign ep_enable      = table_ep_write || table_ep_read || skid_pop;
  assign ep_write       = table_ep_write;
  assign ep_address     = table_busy ? table_address : head_endpoint;
  assign ep_write_data  = table_write_data[63:0];
  assign rgn_enable     = table_rgn_write || table_rgn_read || region_read;
  assign rgn_write      = table_rgn_write;
  assign rgn_address    = table_busy ? table_address : ep_source[43:36];
  assign rgn_write_data = table_write_data;

endmodule
