// Eight-lane H3 hash
module sjp_p_hash
  import sjp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic [SEED_ROWS-1:0][KEY_BITS-1:0]   seed,

  input  logic                                 head_valid,
  input  logic [LANES*KEY_BITS-1:0]            head_keys,
  output logic                                 pop,

  input  logic                                 admit,
  output logic                                 hash_valid,
  output logic [LANES-1:0][KEY_BITS-1:0]       hash_key,
  output logic [LANES-1:0][ADDR_BITS-1:0]      hash_addr
);

  logic [LANES-1:0][ADDR_BITS-1:0] address;
  logic                            hash_clk;

  // Take the next batch when the register is empty or moves into the window
  assign pop = head_valid & (~hash_valid | admit);

  // Fold each key with every seed row
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < SEED_ROWS; i++) begin
        address[lane][i] = ^(head_keys[KEY_BITS*lane +: KEY_BITS] & seed[i]);
      end
    end
  end

  sjp_clock_gate u_gate (
    .clk       (clk),
    .enable    (pop),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      hash_key[lane] <= head_keys[KEY_BITS*lane +: KEY_BITS];
    end
    hash_addr <= address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= pop | (hash_valid & ~admit);
    end
  end

endmodule
