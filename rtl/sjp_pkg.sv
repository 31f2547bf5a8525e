// Probe engine parameters
package sjp_pkg;

  // Window size in keys, set from the cell count at first synthesis
  localparam int PROBE_WINDOW = 16;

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

endpackage
