// Response queue of one port with two write ports and a registered head.
module atc_output_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 81
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             first_valid,    // written ahead of second in one cycle
  input  logic [WIDTH-1:0] first_data,
  input  logic             second_valid,
  input  logic [WIDTH-1:0] second_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_ready,

  output logic [$clog2(DEPTH):0] count
);

  localparam int COUNT_W = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [DEPTH-1:0]   write_select;       // one-hot write pointer
  logic [DEPTH-1:0]   second_select;
  logic [DEPTH-1:0]   after_head;         // one-hot, the entry behind the head
  logic [COUNT_W-1:0] push_count;
  logic [COUNT_W-1:0] next_count;
  logic               pop;
  logic               head_load;
  logic [WIDTH-1:0]   head_next;
  logic [WIDTH-1:0]   after_head_data;

  assign pop           = head_valid && head_ready;
  assign push_count    = COUNT_W'(first_valid) + COUNT_W'(second_valid);
  assign next_count    = count - COUNT_W'(pop) + push_count;
  assign second_select = first_valid ? {write_select[DEPTH-2:0], write_select[DEPTH-1]} : write_select;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      after_head   <= DEPTH'(2);
      count        <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (push_count == COUNT_W'(1)) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end else if (push_count == COUNT_W'(2)) begin
        write_select <= {write_select[DEPTH-3:0], write_select[DEPTH-1:DEPTH-2]};
      end
      if (pop) begin
        after_head <= {after_head[DEPTH-2:0], after_head[DEPTH-1]};
      end
      count      <= next_count;
      head_valid <= next_count != '0;
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (first_valid && write_select[index]) begin
        entries[index] <= first_data;
      end else if (second_valid && second_select[index]) begin
        entries[index] <= second_data;
      end
    end
  end

  // HEAD REGISTER
  // The head is a copy of the oldest entry, so the port sees a register.
  // After a pop the next entry becomes the head, or a word written in this
  // cycle when at most one was held. The pop only enables the load.
  always_comb begin
    after_head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      after_head_data = after_head_data | (after_head[index] ? entries[index] : '0);
    end
  end

  assign head_load = pop || (count == '0 && (first_valid || second_valid));

  always_comb begin
    if (count <= COUNT_W'(1)) begin
      head_next = first_valid ? first_data : second_data;
    end else begin
      head_next = after_head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_next;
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

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (next_count <= COUNT_W'(DEPTH));
      assert (head_valid == (count != '0));
    end
  end

endmodule
