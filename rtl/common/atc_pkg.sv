// Shared widths, entry layouts and fault codes of the translation cache.
package atc_pkg;

  // REQUEST AND RESPONSE FIELDS
  localparam int ENDPOINT_W = 8;
  localparam int OFFSET_W   = 48;
  localparam int LENGTH_W   = 16;
  localparam int ACCESS_W   = 8;
  localparam int TAG_W      = 16;
  localparam int FRAME_W    = 40;
  localparam int ATTR_W     = 16;
  localparam int FAULT_W    = 8;

  // TRANSLATION
  localparam int IOVA_W     = 52;
  localparam int PAGE_W     = 40;   // page number, zero-extended
  localparam int REGION_W   = 8;
  localparam int GEN_W      = 16;
  localparam int SIZE_W     = 2;
  localparam int SET_W      = 8;
  localparam int PTAG_W     = 30;   // page[39:10]
  localparam int IOVA_LOW_W = 18;   // IOVA[29:12]
  localparam int PERM_W     = 4;    // read, write, atomic, execute

  // WALKER INTERFACE
  localparam int SLICES     = 4;
  localparam int ENTRY_W    = 4;    // walk entry index inside a slice
  localparam int MISS_ID_W  = 6;    // {slice, entry}

  // PAGE SIZES
  localparam logic [1:0] SIZE_4K  = 2'd0;
  localparam logic [1:0] SIZE_64K = 2'd1;
  localparam logic [1:0] SIZE_2M  = 2'd2;
  localparam logic [1:0] SIZE_1G  = 2'd3;

  // FAULT CODES
  localparam logic [7:0] FAULT_NONE        = 8'h00;
  localparam logic [7:0] FAULT_ENDPOINT    = 8'h01;
  localparam logic [7:0] FAULT_REGION      = 8'h02;
  localparam logic [7:0] FAULT_PERMISSION  = 8'h03;
  localparam logic [7:0] FAULT_BOUNDS      = 8'h04;
  localparam logic [7:0] FAULT_PAGE_CROSS  = 8'h05;
  localparam logic [7:0] FAULT_PAGE_PERM   = 8'h06;

  // ENDPOINT ENTRY (64 bits)
  localparam int EP_BASE_LSB   = 0;   // [47:0] base offset, bits 11:0 ignored
  localparam int EP_REGION_LSB = 48;  // [55:48]
  localparam int EP_PERM_LSB   = 56;  // [59:56]
  localparam int EP_VALID_BIT  = 63;

  // REGION ENTRY (128 bits)
  localparam int RG_BASE_LSB   = 0;   // [51:0] IOVA base, bits 11:0 ignored
  localparam int RG_LENGTH_LSB = 52;  // [99:52] length in bytes
  localparam int RG_GEN_LSB    = 100; // [115:100]
  localparam int RG_SIZE_LSB   = 116; // [117:116]
  localparam int RG_VALID_BIT  = 127;

  // TAG WAY (64 bits, two ways per tag row)
  localparam int TW_PTAG_LSB   = 0;   // [29:0]
  localparam int TW_SIZE_LSB   = 37;  // [38:37]
  localparam int TW_GEN_LSB    = 39;  // [54:39]
  localparam int TW_REGION_LSB = 55;  // [62:55]
  localparam int TW_VALID_BIT  = 63;

  // FRAME WAY (64 bits, two ways per frame row)
  localparam int FW_FRAME_LSB  = 0;   // [39:0]
  localparam int FW_ATTR_LSB   = 40;  // [55:40]

endpackage
