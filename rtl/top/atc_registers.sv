// Register file on clk: handshake with the cfg_clk side, table access sequencer and init.
module atc_registers (
  input  logic         clk,
  input  logic         rst_n,

  // HANDSHAKE WITH THE CFG_CLK SIDE
  input  logic         request_level,      // cfg_clk domain
  input  logic         held_write,         // held while request_level is 1
  input  logic [12:0]  held_address,
  input  logic [63:0]  held_data,
  output logic         ack_level,
  output logic         active_level,
  output logic [63:0]  read_data,

  // INIT
  output logic         init_active,

  // TABLE ACCESS
  output logic         table_ep_write,     // both copies
  output logic         table_rgn_write,    // both copies
  output logic         table_ep_read,      // transmit copy
  output logic         table_rgn_read,     // transmit copy
  output logic         table_busy_tx,      // any of the four above
  output logic         table_busy_rx,      // either write
  output logic [7:0]   table_address,
  output logic [127:0] table_write_data,
  input  logic [63:0]  tx_ep_read_data,
  input  logic [127:0] tx_rgn_read_data,

  // INVALIDATION
  output logic         start_wrap,
  output logic [7:0]   wrap_region,
  output logic         bump,
  output logic [7:0]   bump_region,
  input  logic         wrap_ready,
  input  logic         inv_busy,
  input  logic         inv_wrap_running,
  input  logic [15:0]  inv_completed,

  // CONTROL
  output logic [7:0]   gate_holdoff,

  // EVENTS
  input  logic         tx_request,
  input  logic         rx_request,
  input  logic         tx_fault,
  input  logic         rx_fault,
  input  logic         walk,
  input  logic         fill,
  input  logic [4:0]   fill_dropped     // slices 3:0, walker arbiter 4
);

  localparam logic [63:0] BLOCK_ID = 64'h0000_0000_4154_4301;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    TABLE_READ,
    CAPTURE,
    INV_WAIT,
    MODIFY,
    WRAP_WAIT,
    TABLE_WRITE,
    ACK
  } state_t;

  state_t state;

  // CROSSING
  logic request_sync;

  atc_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // ACCESS IN PROGRESS
  logic        access_write;
  logic [12:0] access_address;       // byte address bits 15:3
  logic [63:0] access_data;

  always_ff @(posedge clk) begin
    if ((state == IDLE) && request_sync && !init_active) begin
      access_write   <= held_write;
      access_address <= held_address;
      access_data    <= held_data;
    end
  end

  // DECODE
  logic       is_endpoint;
  logic       is_region;
  logic       is_region_hi;
  logic       is_plain;
  logic [3:0] plain_index;
  logic [7:0] row;
  logic       is_inv_cmd;

  assign is_endpoint  = (access_address[12:8] == 5'b00010);
  assign is_region    = (access_address[12:9] == 4'b0010);
  assign is_region_hi = access_address[0];
  assign is_plain     = (access_address[12:4] == 9'd0);
  assign plain_index  = access_address[3:0];
  assign row          = is_endpoint ? access_address[7:0] : access_address[8:1];
  assign is_inv_cmd   = is_plain && (plain_index == 4'd2);

  // REGISTERS
  logic [31:0] fill_dropped_count;
  logic [31:0] tx_request_count;
  logic [31:0] rx_request_count;
  logic [31:0] tx_fault_count;
  logic [31:0] rx_fault_count;
  logic [31:0] walk_count;
  logic [31:0] fill_count;
  logic        generation_load;      // TEST_CTRL[0]
  logic [63:0] region_staging;
  logic [63:0] plain_read;

  always_comb begin
    case (plain_index)
      4'd0:    plain_read = BLOCK_ID;
      4'd1:    plain_read = {56'd0, gate_holdoff};
      4'd3:    plain_read = {32'd0, inv_completed, 14'd0, inv_wrap_running, inv_busy};
      4'd4:    plain_read = {32'd0, fill_dropped_count};
      4'd5:    plain_read = {32'd0, tx_request_count};
      4'd6:    plain_read = {32'd0, rx_request_count};
      4'd7:    plain_read = {32'd0, tx_fault_count};
      4'd8:    plain_read = {32'd0, rx_fault_count};
      4'd9:    plain_read = {32'd0, walk_count};
      4'd10:   plain_read = {32'd0, fill_count};
      4'd11:   plain_read = {63'd0, generation_load};
      default: plain_read = 64'd0;
    endcase
  end

  // EVENT COUNTERS
  // Events are registered once before counting, which keeps the counter
  // carry off the arbitration paths that raise them.
  logic [5:0] event_q;
  logic [2:0] dropped_sum;
  logic [2:0] dropped_q;

  assign dropped_sum = {2'd0, fill_dropped[0]} + {2'd0, fill_dropped[1]} + {2'd0, fill_dropped[2]} + {2'd0, fill_dropped[3]}
                       + {2'd0, fill_dropped[4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q            <= 6'd0;
      dropped_q          <= 3'd0;
      fill_dropped_count <= 32'd0;
      tx_request_count   <= 32'd0;
      rx_request_count   <= 32'd0;
      tx_fault_count     <= 32'd0;
      rx_fault_count     <= 32'd0;
      walk_count         <= 32'd0;
      fill_count         <= 32'd0;
    end else begin
      event_q   <= {fill, walk, rx_fault, tx_fault, rx_request, tx_request};
      dropped_q <= dropped_sum;
      if (dropped_q != 3'd0) begin
        fill_dropped_count <= fill_dropped_count + {29'd0, dropped_q};
      end
      if (event_q[0]) begin
        tx_request_count <= tx_request_count + 32'd1;
      end
      if (event_q[1]) begin
        rx_request_count <= rx_request_count + 32'd1;
      end
      if (event_q[2]) begin
        tx_fault_count <= tx_fault_count + 32'd1;
      end
      if (event_q[3]) begin
        rx_fault_count <= rx_fault_count + 32'd1;
      end
      if (event_q[4]) begin
        walk_count <= walk_count + 32'd1;
      end
      if (event_q[5]) begin
        fill_count <= fill_count + 32'd1;
      end
    end
  end

  // ACCESS SEQUENCE
  logic [15:0] stored_gen;
  logic        last_gen;

  assign stored_gen = table_write_data[115:100];
  assign last_gen   = (stored_gen == 16'hffff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      ack_level       <= 1'b0;
      active_level    <= 1'b0;
      init_active     <= 1'b1;
      bump            <= 1'b0;
      table_address   <= 8'd0;
      gate_holdoff    <= 8'd4;
      generation_load <= 1'b0;
      region_staging  <= 64'd0;
    end else if (init_active) begin
      // Init writes zero to one row of all four top macros per cycle.
      if (table_ep_write && (table_address == 8'hff)) begin
        init_active <= 1'b0;
      end else if (table_ep_write) begin
        table_address <= table_address + 8'd1;
      end
    end else begin
      bump <= 1'b0;
      case (state)
        IDLE: begin
          if (request_sync) begin
            active_level <= 1'b1;
            state        <= DECODE;
          end
        end
        DECODE: begin
          table_address <= row;
          if (is_endpoint && access_write) begin
            state <= TABLE_WRITE;
          end else if (is_endpoint) begin
            state <= TABLE_READ;
          end else if (is_region && access_write && !is_region_hi) begin
            region_staging <= access_data;
            state          <= ACK;
          end else if (is_region) begin
            state <= TABLE_READ;
          end else if (is_inv_cmd && access_write) begin
            state <= INV_WAIT;
          end else begin
            if (access_write && is_plain && (plain_index == 4'd1)) begin
              gate_holdoff <= access_data[7:0];
            end
            if (access_write && is_plain && (plain_index == 4'd11)) begin
              generation_load <= access_data[0];
            end
            state <= ACK;
          end
        end
        TABLE_READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          if (!access_write) begin
            state <= ACK;
          end else if (is_inv_cmd) begin
            state <= MODIFY;
          end else begin
            state <= TABLE_WRITE;
          end
        end
        INV_WAIT: begin
          if (!inv_busy) begin
            table_address <= access_data[7:0];
            state         <= TABLE_READ;
          end
        end
        MODIFY: begin
          if (last_gen) begin
            state <= WRAP_WAIT;
          end else begin
            bump  <= 1'b1;
            state <= TABLE_WRITE;
          end
        end
        WRAP_WAIT: begin
          if (wrap_ready) begin
            bump  <= 1'b1;
            state <= TABLE_WRITE;
          end
        end
        TABLE_WRITE: begin
          state <= ACK;
        end
        ACK: begin
          ack_level <= 1'b1;
          if (ack_level && !request_sync) begin
            ack_level    <= 1'b0;
            active_level <= 1'b0;
            state        <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TABLE ACCESS FLAGS
  // Each ingress pipe stalls on a table access from its own copy of the
  // flags' OR, because the stall reaches every queue entry's clock-gate
  // enable and the four flags sit at the spine's centre.
  logic ep_write_next;
  logic rgn_write_next;
  logic ep_read_next;
  logic rgn_read_next;

  always_comb begin
    ep_write_next  = 1'b0;
    rgn_write_next = 1'b0;
    ep_read_next   = 1'b0;
    rgn_read_next  = 1'b0;
    if (init_active) begin
      ep_write_next  = !(table_ep_write && (table_address == 8'hff));
      rgn_write_next = ep_write_next;
      ep_read_next   = table_ep_read;
      rgn_read_next  = table_rgn_read;
    end else begin
      case (state)
        DECODE: begin
          ep_write_next = is_endpoint && access_write;
          ep_read_next  = is_endpoint && !access_write;
          rgn_read_next = !is_endpoint && is_region && !(access_write && !is_region_hi);
        end
        CAPTURE: begin
          rgn_write_next = access_write && !is_inv_cmd;
        end
        INV_WAIT: begin
          rgn_read_next = !inv_busy;
        end
        MODIFY: begin
          rgn_write_next = !last_gen;
        end
        WRAP_WAIT: begin
          rgn_write_next = wrap_ready;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ep_write  <= 1'b0;
      table_rgn_write <= 1'b0;
      table_ep_read   <= 1'b0;
      table_rgn_read  <= 1'b0;
      table_busy_tx   <= 1'b0;
      table_busy_rx   <= 1'b0;
    end else begin
      table_ep_write  <= ep_write_next;
      table_rgn_write <= rgn_write_next;
      table_ep_read   <= ep_read_next;
      table_rgn_read  <= rgn_read_next;
      table_busy_tx   <= ep_write_next || rgn_write_next || ep_read_next || rgn_read_next;
      table_busy_rx   <= ep_write_next || rgn_write_next;
    end
  end

  // TABLE DATA
  // One 128-bit register serves endpoint writes, the REGION_HI merge and the
  // invalidation's read-modify-write, since one access runs at a time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_data <= 128'd0;
    end else if (!init_active) begin
      case (state)
        DECODE: begin
          if (is_endpoint) begin
            table_write_data[63:0] <= access_data;
          end else if (is_region) begin
            table_write_data <= {access_data, region_staging};
          end
        end
        CAPTURE: begin
          if (is_inv_cmd) begin
            table_write_data <= tx_rgn_read_data;
          end else if (!generation_load) begin
            table_write_data[115:100] <= tx_rgn_read_data[115:100];
          end
        end
        MODIFY: begin
          table_write_data[115:100] <= stored_gen + 16'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // READ DATA
  // Not reset: an acknowledge raised just before rst_n may still be sampled
  // on the cfg_clk side together with this data.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      read_data <= is_plain ? plain_read : 64'd0;
    end else if ((state == CAPTURE) && !access_write) begin
      if (is_endpoint) begin
        read_data <= tx_ep_read_data;
      end else if (is_region_hi) begin
        read_data <= tx_rgn_read_data[127:64];
      end else begin
        read_data <= tx_rgn_read_data[63:0];
      end
    end
  end

  assign start_wrap  = (state == MODIFY) && last_gen;
  assign wrap_region = table_address;
  assign bump_region = table_address;

endmodule
