// Result FIFO for one partition
module sjp_s_result_fifo
  import sjp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [7:0]   write_hit,
  input  logic [191:0] write_attr,
  input  logic         pop,
  output logic         not_empty,
  output logic [7:0]   head_hit,
  output logic [191:0] head_attr
);

  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   hit_pointer;
  logic [2:0]   count;
  logic [7:0]   entry_hit [RESULT_FIFO_DEPTH];
  logic [191:0] entry_attr [RESULT_FIFO_DEPTH];

  // Track occupancy.
  // The partition sends only against a credit, so a write never meets a full FIFO.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      hit_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == 3'(RESULT_FIFO_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(RESULT_FIFO_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
        hit_pointer <= (hit_pointer == 3'(RESULT_FIFO_DEPTH - 1)) ? 3'd0 : hit_pointer + 3'd1;
      end
      count <= count + 3'(write_valid) - 3'(pop);
    end
  end

  assign not_empty = (count != 3'd0);

  // Store each result in a gated entry.
  // Entries hold data only, so their gates take no reset term.
  for (genvar e = 0; e < RESULT_FIFO_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [7:0]   stored_hit;
    logic [191:0] stored_attr;

    sjp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid & (write_pointer == 3'(e))),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_hit <= write_hit;
      stored_attr <= write_attr;
    end

    assign entry_hit[e] = stored_hit;
    assign entry_attr[e] = stored_attr;
  end

  // Select the hit bits with their own copy of the read pointer.
  // It loads eight selects instead of two hundred, which keeps the mask and prefix sum inside the cycle.
  assign head_hit = entry_hit[hit_pointer];
  assign head_attr = entry_attr[read_pointer];

endmodule
