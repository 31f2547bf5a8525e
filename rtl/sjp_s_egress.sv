// Result output and skid registers
module sjp_s_egress (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          engine_ready,

  input  logic          shift_valid,
  input  logic [3:0]    shift_count,
  input  logic [1023:0] shift_rows,
  output logic          advance,

  output logic          result_valid,
  input  logic          result_ready,
  output logic [3:0]    result_count,
  output logic [1023:0] result_rows,
  output logic [3:0]    rows_sent
);

  logic          out_valid;
  logic          skid_valid;
  logic [3:0]    skid_count;
  logic [1023:0] skid_rows;
  logic          incoming;
  logic          taken;
  logic          out_load;
  logic          skid_load;
  logic          out_clk;
  logic          skid_clk;

  // Stall the compaction stages from the skid flag alone.
  // A beat that arrives while the output register is held goes to the skid register, so result_ready reaches no stage.
  assign advance = ~skid_valid;
  assign incoming = shift_valid & ~skid_valid;

  assign result_valid = out_valid & engine_ready;
  assign taken = result_valid & result_ready;
  assign out_load = (~out_valid | taken) & (skid_valid | incoming);
  assign skid_load = incoming & out_valid & ~taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (~out_valid | taken) begin
        out_valid <= skid_valid | incoming;
      end
      if (skid_valid) begin
        skid_valid <= ~taken;
      end else begin
        skid_valid <= skid_load;
      end
    end
  end

  // Load the output bank from the skid register first
  sjp_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    result_rows <= skid_valid ? skid_rows : shift_rows;
  end

  // Clear the count in reset so that no output port is unknown after it
  always_ff @(posedge clk) begin
    if (reset) begin
      result_count <= 4'd0;
    end else if (out_load) begin
      result_count <= skid_valid ? skid_count : shift_count;
    end
  end

  sjp_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_count <= shift_count;
    skid_rows <= shift_rows;
  end

  // Count the rows handed over
  always_ff @(posedge clk) begin
    rows_sent <= taken ? result_count : 4'd0;
  end

endmodule
