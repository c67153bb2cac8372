// Small queue with registered full and not-empty flags and a pointer-selected head.
module atc_queue #(
  parameter int WIDTH   = 8,
  parameter int INDEX_W = 1              // depth is 2 ** INDEX_W
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic             write,        // push_data stored at this push
  input  logic [WIDTH-1:0] push_data,
  input  logic             write_last,   // late_data stored into the last push's slot
  input  logic [WIDTH-1:0] late_data,
  input  logic             pop,
  output logic             not_empty,
  output logic             not_empty_next,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 2 ** INDEX_W;

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] last_index;
  logic [INDEX_W:0]   count;
  logic [INDEX_W:0]   count_next;

  assign head           = entry[read_index];
  assign last_index     = write_index - 1'b1;
  assign not_empty_next = (count_next != '0);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // POINTERS AND FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      not_empty   <= 1'b0;
      full        <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count     <= count_next;
      not_empty <= not_empty_next;
      full      <= (count_next == DEPTH[INDEX_W:0]);
    end
  end

  // STORAGE
  // A push into a full queue whose head leaves in the same cycle is stored a
  // cycle later, into the slot that it took, which is not the head by then.
  // The entries' write enables then never wait for the head to leave, which
  // is decided by a partition's late lkp_ready.
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (write && (write_index == index[INDEX_W-1:0])) begin
        entry[index] <= push_data;
      end else if (write_last && (last_index == index[INDEX_W-1:0])) begin
        entry[index] <= late_data;
      end
    end
  end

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
  logic late_due;

  always_ff @(posedge clk) begin
    late_due <= rst_n && push && full;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(push && full && !pop));
      assert (!(pop && !not_empty));
      assert (!(write && !push));
      assert (!(push && !full && !write));
      assert (write_last == late_due);
    end
  end

endmodule
