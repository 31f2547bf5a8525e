// Probe engine parameters
package sjp_pkg;

  // Window size in keys, set from the cell count at first synthesis
  localparam int PROBE_WINDOW = 12;

  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int KEY_BITS = 32;
  localparam int ATTR_BITS = 24;
  localparam int ENTRY_BITS = 57;
  localparam int ADDR_BITS = 11;
  localparam int ROW_BITS = 8;
  localparam int SEED_ROWS = 11;
  localparam int QUEUE_DEPTH = 6;
  localparam int RESULT_FIFO_DEPTH = 6;
  localparam int MAX_IN_FLIGHT = 32;

  // Partition reorder buffer, one slot per batch from window entry to retire
  localparam int REORDER_SLOTS = 8;
  localparam int REORDER_BITS = $clog2(REORDER_SLOTS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int TAG_BITS = REORDER_BITS + LANE_BITS;

endpackage
