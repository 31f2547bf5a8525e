// Row compaction network
module sjp_s_shift (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          advance,

  input  logic          combine_valid,
  input  logic [7:0]    combine_mask,
  input  logic [7:1]    combine_shift_one,
  input  logic [7:2]    combine_shift_two,
  input  logic [7:4]    combine_shift_four,
  input  logic [3:0]    combine_count,
  input  logic [191:0]  combine_attr0,
  input  logic [191:0]  combine_attr1,
  input  logic [191:0]  combine_attr2,
  input  logic [191:0]  combine_attr3,
  input  logic [31:0]   combine_base,

  output logic          stage_valid,
  output logic [3:0]    stage_count,
  output logic [1023:0] stage_rows
);

  logic [7:0]   shift_one;
  logic [7:0]   shift_two;
  logic [7:0]   shift_four;
  logic [28:0]  base_next;
  logic [127:0] row   [4][8];
  logic         alive [4][8];
  logic [2:0]   shift [4][8];
  logic         stage_clk;

  // Widen the shift bits to all lanes
  assign shift_one = {combine_shift_one, 1'b0};
  assign shift_two = {combine_shift_two, 2'b0};
  assign shift_four = {combine_shift_four, 4'b0};

  // Count the upper 29 bits of a row ID once.
  // A lane takes either the base's upper bits or those plus one, so one incrementer serves all lanes.
  assign base_next = combine_base[31:3] + 29'd1;

  always_comb begin
    // Form the rows with their IDs
    for (int j = 0; j < 8; j++) begin
      logic [3:0] low;
      low = {1'b0, combine_base[2:0]} + 4'(j);
      row[0][j] = {(low[3] ? base_next : combine_base[31:3]),
                   low[2:0],
                   combine_attr3[24*j +: 24],
                   combine_attr2[24*j +: 24],
                   combine_attr1[24*j +: 24],
                   combine_attr0[24*j +: 24]};
      alive[0][j] = combine_mask[j];
      shift[0][j] = {shift_four[j], shift_two[j], shift_one[j]};
    end

    // Shift by 1, 2 and 4 lanes in turn.
    // Going from the low bit up, two surviving rows never meet on one lane, so each lane is an AND-OR of two sources.
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 8; i++) begin
        logic take;
        logic keep;
        take = (i + (1 << k) < 8) ? (alive[k][(i + (1 << k)) % 8] & shift[k][(i + (1 << k)) % 8][k]) : 1'b0;
        keep = alive[k][i] & ~shift[k][i][k];
        row[k+1][i] = ({128{take}} & row[k][(i + (1 << k)) % 8]) | ({128{keep}} & row[k][i]);
        shift[k+1][i] = ({3{take}} & shift[k][(i + (1 << k)) % 8]) | ({3{keep}} & shift[k][i]);
        alive[k+1][i] = take | keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= combine_valid;
    end
  end

  sjp_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance & combine_valid),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_count <= combine_count;
    for (int j = 0; j < 8; j++) begin
      stage_rows[128*j +: 128] <= row[3][j];
    end
  end

endmodule
