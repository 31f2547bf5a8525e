// Mask combine and prefix sum
module sjp_s_combine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         advance,

  input  logic [3:0]   fifo_not_empty,
  input  logic [3:0]   join_inner,
  input  logic [7:0]   head_hit0,
  input  logic [7:0]   head_hit1,
  input  logic [7:0]   head_hit2,
  input  logic [7:0]   head_hit3,
  input  logic [191:0] head_attr0,
  input  logic [191:0] head_attr1,
  input  logic [191:0] head_attr2,
  input  logic [191:0] head_attr3,
  input  logic [31:0]  head_base,
  output logic         pop,
  output logic         popped,

  output logic         stage_valid,
  output logic [7:0]   stage_mask,
  output logic [7:1]   stage_shift_one,
  output logic [7:2]   stage_shift_two,
  output logic [7:4]   stage_shift_four,
  output logic [3:0]   stage_count,
  output logic [191:0] stage_attr0,
  output logic [191:0] stage_attr1,
  output logic [191:0] stage_attr2,
  output logic [191:0] stage_attr3,
  output logic [31:0]  stage_base
);

  logic [7:0] mask;
  logic [2:0] gap [8];
  logic [3:0] count;
  logic       stage_clk;

  // Pop all four heads together
  assign pop = (&fifo_not_empty) & advance;

  // Keep a lane when every inner table hit, then count the dropped lanes below each lane
  assign mask = (head_hit0 | {8{~join_inner[0]}})
              & (head_hit1 | {8{~join_inner[1]}})
              & (head_hit2 | {8{~join_inner[2]}})
              & (head_hit3 | {8{~join_inner[3]}});

  always_comb begin
    gap[0] = 3'd0;
    for (int j = 1; j < 8; j++) begin
      gap[j] = gap[j-1] + {2'b0, ~mask[j-1]};
    end
    count = 4'd0;
    for (int j = 0; j < 8; j++) begin
      count = count + 4'(mask[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= &fifo_not_empty;
    end
  end

  // Return one result credit per pop
  always_ff @(posedge clk) begin
    popped <= pop;
  end

  sjp_clock_gate u_gate (
    .clk       (clk),
    .enable    (pop),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Keep only the shift bits a lane can use
  always_ff @(posedge stage_clk) begin
    stage_mask <= mask;
    stage_count <= count;
    for (int j = 1; j < 8; j++) begin
      stage_shift_one[j] <= gap[j][0];
    end
    for (int j = 2; j < 8; j++) begin
      stage_shift_two[j] <= gap[j][1];
    end
    for (int j = 4; j < 8; j++) begin
      stage_shift_four[j] <= gap[j][2];
    end
    stage_attr0 <= head_attr0;
    stage_attr1 <= head_attr1;
    stage_attr2 <= head_attr2;
    stage_attr3 <= head_attr3;
    stage_base <= head_base;
  end

endmodule
