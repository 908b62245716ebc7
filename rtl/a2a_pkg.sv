// ============================================================================
// a2a_pkg.sv : sizes, tag fields and shared constants
// ============================================================================

package a2a_pkg;

  // Sizing
  parameter int COMBINE_LANES = 8;

  // Lanes and slices
  parameter int LANES         = 4;
  parameter int SLICES        = 4;
  parameter int DATA_W        = 128;
  parameter int TAG_W         = 44;
  parameter int BEAT_W        = DATA_W + TAG_W;
  parameter int ELEMENTS      = 8;

  // Tag fields
  parameter int TAG_TYPE_HI   = 43;
  parameter int TAG_TYPE_LO   = 42;
  parameter int TAG_DEST_HI   = 41;
  parameter int TAG_DEST_LO   = 36;
  parameter int TAG_EXPERT_HI = 35;
  parameter int TAG_EXPERT_LO = 26;
  parameter int TAG_SLOT_HI   = 25;
  parameter int TAG_SLOT_LO   = 16;
  parameter int TAG_WEIGHT_HI = 15;
  parameter int TAG_WEIGHT_LO = 0;

  // Beat types
  parameter logic [1:0] TYPE_DISPATCH = 2'b00;
  parameter logic [1:0] TYPE_RETURN0  = 2'b01;
  parameter logic [1:0] TYPE_DROP     = 2'b10;
  parameter logic [1:0] TYPE_RETURN1  = 2'b11;

  // Ingress
  parameter int INGRESS_DEPTH = 8;
  parameter int VOQS          = 5;

  // Rings and banks
  parameter int DESTS         = 64;
  parameter int DEST_W        = 6;
  parameter int RING_DEPTH    = 16;
  parameter int BANKS         = 4;
  parameter int BANK_ROWS     = 256;
  parameter int BANK_ADDR_W   = 8;
  parameter int LEN_W         = 5;

  // Combine slots
  parameter int SLOTS         = 256;
  parameter int SLOT_W        = 8;
  parameter int SLOT_ROWS     = 128;
  parameter int SLOT_ADDR_W   = 7;
  parameter int COUNT_W       = 4;
  parameter int RESULT_DEPTH  = 16;

  // Packet offers queued for one egress lane
  parameter int OFFER_DEPTH   = 4;

  // Slice write ports
  parameter int WR_FIFO_DEPTH = 8;

  // Pass-through bus
  parameter int PT_DATA_W     = 512;
  parameter int PT_CTRL_W     = 16;

  // Scan
  parameter int SLICE_CHAINS  = 8;
  parameter int TOP_CHAINS    = 8;
  parameter int SCAN_CHAINS   = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // Register file
  parameter int AXI_ADDR_W    = 12;
  parameter int AXI_DATA_W    = 32;
  parameter int TIMER_W       = 16;
  parameter int COUNTER_W     = 32;

endpackage
