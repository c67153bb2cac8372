// Response fields for one translated request: frame merged with the IOVA by page size, page permissions checked.
module atc_response_format
  import atc_pkg::*;
(
  input  logic [39:0] page_frame,
  input  logic [15:0] page_attr,
  input  logic [7:0]  walk_fault,   // nonzero: returned as it is
  input  logic [1:0]  page_size,
  input  logic [17:0] iova_low,     // IOVA bits 29:12
  input  logic [3:0]  access,
  output logic [39:0] frame,
  output logic [15:0] attr,
  output logic [7:0]  fault
);

  logic [39:0] merged_frame;
  logic        permission_missing;

  // FRAME BITS BELOW THE PAGE SIZE
  always_comb begin
    merged_frame = page_frame;
    case (page_size)
      SIZE_64K: merged_frame[3:0] = iova_low[3:0];
      SIZE_2M:  merged_frame[8:0] = iova_low[8:0];
      SIZE_1G:  merged_frame[17:0] = iova_low[17:0];
      default:  merged_frame = page_frame;
    endcase
  end

  assign permission_missing = |(access & ~page_attr[PERM_W-1:0]);

  // FAULT SELECTION
  always_comb begin
    if (walk_fault != FAULT_NONE) begin
      fault = walk_fault;
      frame = '0;
      attr  = '0;
    end else if (permission_missing) begin
      fault = FAULT_PAGE_PERM;
      frame = '0;
      attr  = '0;
    end else begin
      fault = FAULT_NONE;
      frame = merged_frame;
      attr  = page_attr;
    end
  end

endmodule
