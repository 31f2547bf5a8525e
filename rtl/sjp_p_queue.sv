// Partition input queue
module sjp_p_queue
  import sjp_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      col_valid,
  input  logic [LANES*KEY_BITS-1:0] col_keys,
  output logic                      col_credit,

  input  logic                      pop,
  output logic                      head_valid,
  output logic [LANES*KEY_BITS-1:0] head_keys
);

  logic [QUEUE_DEPTH-1:0]                     write_select;
  logic [QUEUE_DEPTH-1:0]                     read_select;
  logic [QUEUE_DEPTH-1:0]                     occupied;
  logic [QUEUE_DEPTH-1:0][LANES*KEY_BITS-1:0] entry;

  // Store each batch straight from the port
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                      entry_clk;
    logic [LANES*KEY_BITS-1:0] value;

    sjp_clock_gate u_gate (
      .clk       (clk),
      .enable    (col_valid & write_select[i]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= col_keys;
    end

    assign entry[i] = value;
  end

  // Advance the one-hot pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= QUEUE_DEPTH'(1);
      read_select <= QUEUE_DEPTH'(1);
      occupied <= '0;
      col_credit <= 1'b0;
    end else begin
      if (col_valid) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      occupied <= (occupied | ({QUEUE_DEPTH{col_valid}} & write_select))
                & ~({QUEUE_DEPTH{pop}} & read_select);
      col_credit <= pop;
    end
  end

  // Select the oldest batch
  assign head_valid = |(occupied & read_select);

  always_comb begin
    head_keys = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_keys = head_keys | ({LANES*KEY_BITS{read_select[i]}} & entry[i]);
    end
  end

endmodule
