// Performance counters
module sjp_s_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        batch_valid,
  input  logic [3:0]  rows_sent,
  input  logic        stall,
  output logic [31:0] batches,
  output logic [31:0] rows,
  output logic [31:0] stalls
);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      batches <= 32'd0;
      rows <= 32'd0;
      stalls <= 32'd0;
    end else begin
      batches <= batches + 32'(batch_valid);
      rows <= rows + 32'(rows_sent);
      stalls <= stalls + 32'(stall);
    end
  end

endmodule
