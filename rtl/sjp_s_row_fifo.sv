// Row base FIFO
module sjp_s_row_fifo
  import sjp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        batch_valid,
  input  logic [31:0] batch_base,
  input  logic        pop,
  output logic [31:0] head_base
);

  localparam int POINTER_BITS = $clog2(MAX_IN_FLIGHT);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [31:0]             entry_base [MAX_IN_FLIGHT];

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(batch_valid);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
    end
  end

  // Store one base per gated entry.
  // The ingress never has more batches in flight than entries, so no full flag is kept.
  // Entries hold data only, so their gates take no reset term.
  for (genvar e = 0; e < MAX_IN_FLIGHT; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] stored_base;

    sjp_clock_gate u_gate (
      .clk       (clk),
      .enable    (batch_valid & (write_pointer == POINTER_BITS'(e))),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_base <= batch_base;
    end

    assign entry_base[e] = stored_base;
  end

  assign head_base = entry_base[read_pointer];

endmodule
