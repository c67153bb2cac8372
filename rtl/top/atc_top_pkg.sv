// Lookup and fault records passed between the top-level units.
package atc_top_pkg;

  localparam int LOOKUP_BITS = 113;
  localparam int FAULT_BITS  = 25;

  // LOOKUP TOWARD A SLICE
  typedef struct packed {
    logic [15:0] tag;
    logic [3:0]  access;
    logic [7:0]  region;
    logic [15:0] gen;
    logic [1:0]  size;
    logic [39:0] page;
    logic [7:0]  set;
    logic [17:0] iova_low;   // IOVA bits 29:12
    logic        epoch;
  } lookup_t;

  // FAULT ANSWERED AT THE TOP
  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  code;
    logic        epoch;
  } fault_t;

  // RESPONSE AT A PORT
  typedef struct packed {
    logic [15:0] tag;
    logic [39:0] frame;
    logic [15:0] attr;
    logic [7:0]  fault;
    logic        epoch;
  } response_t;

endpackage
