// Probe window and lane-to-bank crossbar
module sjp_p_window
  import sjp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 hash_valid,
  input  logic [LANES-1:0][KEY_BITS-1:0]       hash_key,
  input  logic [LANES-1:0][ADDR_BITS-1:0]      hash_addr,

  input  logic                                 reorder_free,
  input  logic [REORDER_BITS-1:0]              reorder_tail,
  output logic                                 admit,

  output logic [BANKS-1:0]                     grant_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0]       grant_row,
  output logic [BANKS-1:0][KEY_BITS-1:0]       grant_key,
  output logic [BANKS-1:0][TAG_BITS-1:0]       grant_tag
);

  localparam int SLOTS = PROBE_WINDOW;
  localparam int LEVELS = $clog2(SLOTS);
  localparam int HALF = LANES / 2;
  localparam int SPARE = SLOTS - LANES;

  logic [SLOTS-1:0]                  pending;
  logic [SLOTS-1:0]                  grant;
  logic [SLOTS-1:0]                  free;
  logic [SLOTS-1:0]                  write;
  logic [SLOTS-1:0][SLOTS-1:0]       older;
  logic [SLOTS-1:0][HALF-1:0]        below;
  logic [SLOTS-1:0][HALF-1:0]        above;
  logic [SLOTS-1:0][HALF-1:0]        take_low;
  logic [SLOTS-1:0][HALF-1:0]        take_high;
  logic                              roomy;

  logic [SLOTS-1:0][KEY_BITS-1:0]    slot_key;
  logic [SLOTS-1:0][BANK_BITS-1:0]   slot_bank;
  logic [SLOTS-1:0][ROW_BITS-1:0]    slot_row;
  logic [SLOTS-1:0][TAG_BITS-1:0]    slot_tag;

  logic [SLOTS-1:0][KEY_BITS-1:0]    fill_key;
  logic [SLOTS-1:0][BANK_BITS-1:0]   fill_bank;
  logic [SLOTS-1:0][ROW_BITS-1:0]    fill_row;
  logic [SLOTS-1:0][LANE_BITS-1:0]   fill_lane;

  // Arbitrate
  sjp_p_arbiter #(
    .SLOTS (SLOTS)
  ) u_arbiter (
    .pending (pending),
    .bank    (slot_bank),
    .older   (older),
    .grant   (grant)
  );

  // Count free slots, including those granted this cycle. Lanes 0 to 3 go
  // to the lowest four free slots and lanes 4 to 7 to the highest four, so
  // each side only counts to four, in thermometer code (bit k: more than k).
  assign free = ~pending | grant;

  function automatic logic [HALF-1:0] merge(input logic [HALF-1:0] low, input logic [HALF-1:0] high);
    logic [HALF-1:0] sum;
    for (int k = 0; k < HALF; k++) begin
      sum[k] = low[k] | high[k];
      for (int m = 1; m <= k; m++) begin
        sum[k] = sum[k] | (low[m-1] & high[k-m]);
      end
    end
    return sum;
  endfunction

  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    logic [SLOTS-1:0][HALF-1:0] up;
    logic [SLOTS-1:0][HALF-1:0] down;

    for (genvar i = 0; i < SLOTS; i++) begin : g_node
      if (k == 0) begin : g_leaf
        assign up[i] = HALF'(free[i]);
        assign down[i] = HALF'(free[i]);
      end else begin : g_merge
        if (i >= (1 << (k - 1))) begin : g_up
          assign up[i] = merge(g_level[k-1].up[i - (1 << (k - 1))], g_level[k-1].up[i]);
        end else begin : g_up_pass
          assign up[i] = g_level[k-1].up[i];
        end
        if (i + (1 << (k - 1)) < SLOTS) begin : g_down
          assign down[i] = merge(g_level[k-1].down[i], g_level[k-1].down[i + (1 << (k - 1))]);
        end else begin : g_down_pass
          assign down[i] = g_level[k-1].down[i];
        end
      end
    end
  end

  assign below[0] = '0;
  assign above[SLOTS-1] = '0;

  for (genvar i = 1; i < SLOTS; i++) begin : g_below
    assign below[i] = g_level[LEVELS].up[i-1];
    assign above[i-1] = g_level[LEVELS].down[i];
  end

  // Admit when some slot has four free slots below it and four from it up
  always_comb begin
    roomy = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      roomy = roomy | (below[i][HALF-1] & g_level[LEVELS].down[i][HALF-1]);
    end
  end

  assign admit = hash_valid & reorder_free & roomy;

  for (genvar i = 0; i < SLOTS; i++) begin : g_write
    assign write[i] = admit & free[i] & ~(below[i][HALF-1] & above[i][HALF-1]);
  end

  // Steer lanes to slots. Slot i is the k-th free slot from the bottom for
  // k between i-SPARE and i only, and likewise from the top.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int k = 0; k < HALF; k++) begin
        take_low[i][k] = (k == 0 ? ~below[i][0] : below[i][k-1] & ~below[i][k]);
        take_high[i][k] = (k == 0 ? ~above[i][0] : above[i][k-1] & ~above[i][k]);
        if (k > i || k < i - SPARE) begin
          take_low[i][k] = 1'b0;
        end
        if (k > SLOTS - 1 - i || k < SLOTS - 1 - i - SPARE) begin
          take_high[i][k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      fill_key[i] = '0;
      fill_bank[i] = '0;
      fill_row[i] = '0;
      fill_lane[i] = '0;
      for (int k = 0; k < HALF; k++) begin
        if (take_low[i][k]) begin
          fill_key[i] = fill_key[i] | hash_key[k];
          fill_bank[i] = fill_bank[i] | hash_addr[k][BANK_BITS-1:0];
          fill_row[i] = fill_row[i] | hash_addr[k][ADDR_BITS-1:BANK_BITS];
          fill_lane[i] = fill_lane[i] | LANE_BITS'(k);
        end
        if (take_high[i][k]) begin
          fill_key[i] = fill_key[i] | hash_key[LANES-1-k];
          fill_bank[i] = fill_bank[i] | hash_addr[LANES-1-k][BANK_BITS-1:0];
          fill_row[i] = fill_row[i] | hash_addr[LANES-1-k][ADDR_BITS-1:BANK_BITS];
          fill_lane[i] = fill_lane[i] | LANE_BITS'(LANES - 1 - k);
        end
      end
    end
  end

  // Store slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                 slot_clk;
    logic [KEY_BITS-1:0]  key;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
    logic [TAG_BITS-1:0]  tag;

    sjp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[i]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      key <= fill_key[i];
      bank <= fill_bank[i];
      row <= fill_row[i];
      tag <= {reorder_tail, fill_lane[i]};
    end

    assign slot_key[i] = key;
    assign slot_bank[i] = bank;
    assign slot_row[i] = row;
    assign slot_tag[i] = tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= write | (pending & ~grant);
    end
  end

  // Track age. A new slot is younger than every other slot, and new slots
  // are ordered by index, which is also lane order. Only pairs of pending slots are ever compared, so
  // the age bits need no reset.
  for (genvar i = 0; i < SLOTS; i++) begin : g_age_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < SLOTS; j++) begin : g_age
      logic ahead;

      always_ff @(posedge clk) begin
        if (write[j]) begin
          ahead <= 1'b1;
        end else if (write[i]) begin
          ahead <= 1'b0;
        end
      end

      assign older[i][j] = ahead;
      assign older[j][i] = ~ahead;
    end
  end

  // Move each granted key to its bank
  logic [BANKS-1:0]                taken;
  logic [BANKS-1:0][ROW_BITS-1:0]  taken_row;
  logic [BANKS-1:0][KEY_BITS-1:0]  taken_key;
  logic [BANKS-1:0][TAG_BITS-1:0]  taken_tag;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      taken[b] = 1'b0;
      taken_row[b] = '0;
      taken_key[b] = '0;
      taken_tag[b] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (grant[i] && slot_bank[i] == BANK_BITS'(b)) begin
          taken[b] = 1'b1;
          taken_row[b] = taken_row[b] | slot_row[i];
          taken_key[b] = taken_key[b] | slot_key[i];
          taken_tag[b] = taken_tag[b] | slot_tag[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= taken;
    end
    grant_row <= taken_row;
    grant_key <= taken_key;
    grant_tag <= taken_tag;
  end

endmodule
