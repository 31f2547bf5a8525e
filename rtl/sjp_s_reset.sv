// Core reset and engine ready
module sjp_s_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] partition_ready,
  output logic       reset_core,
  output logic       engine_ready
);

  logic reset_n_sync;

  sjp_sync #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n_sync)
  );

  // Drop the ready flag at the first edge that sees the synchronized reset.
  // The internal reset follows one edge later, so the ports are closed before any state is cleared.
  always_ff @(posedge clk) begin
    reset_core <= ~reset_n_sync;
    engine_ready <= reset_n_sync & ~reset_core & (&partition_ready);
  end

endmodule
