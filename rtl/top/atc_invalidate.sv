// Group invalidation: epoch, older-lookup counters, broadcast and the generation-wrap scrub.
module atc_invalidate (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE REGISTER SIDE
  input  logic        start_wrap,      // the read entry holds the last generation
  input  logic [7:0]  wrap_region,
  input  logic        bump,            // invalidation write on the table pins this cycle
  input  logic [7:0]  bump_region,
  output logic        wrap_ready,

  // LOOKUPS IN FLIGHT
  input  logic        tx_take,         // region read of a lookup at the current epoch
  input  logic        rx_take,
  input  logic        tx_leave,        // response leaves the port
  input  logic        tx_leave_epoch,
  input  logic        rx_leave,
  input  logic        rx_leave_epoch,

  // SLICES
  input  logic [3:0]  slice_busy,
  input  logic [3:0]  slice_scrub_done,
  output logic        inv_valid,
  output logic [7:0]  inv_region,
  output logic        scrub_valid,
  output logic [7:0]  scrub_region,
  output logic        slice_wake,

  // STATUS
  output logic        epoch,
  output logic        hold,            // no region reads while the wrap runs
  output logic        busy,
  output logic        wrap_running,
  output logic [15:0] completed
);

  typedef enum logic [2:0] {
    IDLE,
    OLDER,
    DRAIN,
    SCRUB_WAKE,
    SCRUB_WAIT,
    READY
  } state_t;

  state_t state;

  // OLDER-LOOKUP COUNTERS, PER PORT AND EPOCH
  logic [7:0] tx_count [2];
  logic [7:0] rx_count [2];
  logic [1:0] tx_zero;             // the counter is zero
  logic [1:0] rx_zero;
  logic       older_done;
  logic       all_done;

  assign older_done = tx_zero[!epoch] && rx_zero[!epoch];
  assign all_done   = older_done && tx_zero[epoch] && rx_zero[epoch];

  // The zero flags are registered to keep the counters off the completion
  // path, and completion comes one cycle later. A flag is set only for a
  // counter that is zero and takes no lookup at this edge, so it can be late
  // but never early: a zero counter cannot lose a lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_count[0] <= 8'd0;
      tx_count[1] <= 8'd0;
      rx_count[0] <= 8'd0;
      rx_count[1] <= 8'd0;
      tx_zero     <= 2'b11;
      rx_zero     <= 2'b11;
    end else begin
      for (int value = 0; value < 2; value++) begin
        tx_count[value] <= tx_count[value]
                           + {7'd0, tx_take && (epoch == value[0])}
                           - {7'd0, tx_leave && (tx_leave_epoch == value[0])};
        rx_count[value] <= rx_count[value]
                           + {7'd0, rx_take && (epoch == value[0])}
                           - {7'd0, rx_leave && (rx_leave_epoch == value[0])};
        tx_zero[value]  <= (tx_count[value] == 8'd0) && !(tx_take && (epoch == value[0]));
        rx_zero[value]  <= (rx_count[value] == 8'd0) && !(rx_take && (epoch == value[0]));
      end
    end
  end

  // SEQUENCE
  // scrub_wake equals state == SCRUB_WAKE as a register of its own, because
  // the slice wake-up reaches the root gates' hold-off counters and the state
  // decode left too little of the cycle.
  logic [3:0] scrub_seen;
  logic       scrub_wake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      epoch        <= 1'b0;
      hold         <= 1'b0;
      inv_valid    <= 1'b0;
      scrub_valid  <= 1'b0;
      scrub_wake   <= 1'b0;
      scrub_seen   <= 4'd0;
      completed    <= 16'd0;
    end else begin
      inv_valid   <= 1'b0;
      scrub_valid <= 1'b0;
      scrub_wake  <= 1'b0;
      case (state)
        IDLE: begin
          if (bump) begin
            epoch     <= !epoch;
            inv_valid <= 1'b1;
            state     <= OLDER;
          end else if (start_wrap) begin
            hold  <= 1'b1;
            state <= DRAIN;
          end
        end
        OLDER: begin
          if (older_done) begin
            completed <= completed + 16'd1;
            state     <= IDLE;
          end
        end
        // Every lookup in flight must leave, and every slice be idle,
        // before the scrub may start.
        DRAIN: begin
          if (all_done && (slice_busy == 4'd0)) begin
            scrub_wake <= 1'b1;
            state      <= SCRUB_WAKE;
          end
        end
        SCRUB_WAKE: begin
          scrub_valid <= 1'b1;
          scrub_seen  <= 4'd0;
          state       <= SCRUB_WAIT;
        end
        SCRUB_WAIT: begin
          scrub_seen <= scrub_seen | slice_scrub_done;
          if ((scrub_seen | slice_scrub_done) == 4'hf) begin
            state <= READY;
          end
        end
        READY: begin
          if (bump) begin
            epoch     <= !epoch;
            hold      <= 1'b0;
            completed <= completed + 16'd1;
            state     <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bump) begin
      inv_region <= bump_region;
    end
  end

  always_ff @(posedge clk) begin
    if (start_wrap) begin
      scrub_region <= wrap_region;
    end
  end

  assign busy         = (state != IDLE);
  assign wrap_running = (state == DRAIN) || (state == SCRUB_WAKE) || (state == SCRUB_WAIT) || (state == READY);
  assign wrap_ready   = (state == READY);
  assign slice_wake   = bump || inv_valid || scrub_wake || scrub_valid;

  // CHECK ARMING
  // The checks start once reset has been seen, so that a run from a random
  // start state is not judged before reset acts.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(tx_leave && (tx_count[tx_leave_epoch] == 8'd0)));
      assert (!(rx_leave && (rx_count[rx_leave_epoch] == 8'd0)));
      assert (!(bump && (state != IDLE) && (state != READY)));
      assert (scrub_wake == (state == SCRUB_WAKE));
      for (int value = 0; value < 2; value++) begin
        assert (!(tx_zero[value] && (tx_count[value] != 8'd0)));
        assert (!(rx_zero[value] && (rx_count[value] != 8'd0)));
      end
    end
  end

endmodule
