// Lowest set bit of a request vector, as one-hot and as index, without a ripple chain.
module atc_lowest_one #(
  parameter int WIDTH   = 16,
  parameter int INDEX_W = 4
) (
  input  logic [WIDTH-1:0]   requests,
  output logic [WIDTH-1:0]   first,
  output logic [WIDTH-1:0]   below,      // a request sits below this bit
  output logic [INDEX_W-1:0] index,
  output logic               found
);

  localparam int GROUPS = (WIDTH + 3) / 4;

  logic [4*GROUPS-1:0] padded;
  logic [GROUPS-1:0]   group_any;
  logic [GROUPS-1:0]   group_below;

  // GROUPS OF FOUR
  // A request below a bit is either in a lower group or lower in the same
  // group. Written in two levels so that synthesis keeps the depth short.
  assign padded = (4 * GROUPS)'(requests);

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group]   = |padded[4 * group +: 4];
      group_below[group] = |(group_any & ((GROUPS'(1) << group) - GROUPS'(1)));
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      below[bit_index] = group_below[bit_index / 4]
                         || |(padded[4 * (bit_index / 4) +: 4] & ((4'd1 << (bit_index % 4)) - 4'd1));
      first[bit_index] = requests[bit_index] && !below[bit_index];
    end
  end

  always_comb begin
    index = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (first[bit_index]) begin
        index = index | INDEX_W'(bit_index);
      end
    end
  end

  assign found = |requests;

endmodule
