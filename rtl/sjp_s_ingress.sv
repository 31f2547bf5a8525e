// Probe and build ingress
module sjp_s_ingress
  import sjp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         engine_ready,

  input  logic         probe_valid,
  output logic         probe_ready,
  input  logic [31:0]  probe_row_base,
  input  logic [255:0] probe_key0,
  input  logic [255:0] probe_key1,
  input  logic [255:0] probe_key2,
  input  logic [255:0] probe_key3,

  input  logic         build_valid,
  output logic         build_ready,
  input  logic [127:0] build_data,

  input  logic         seed_hold,
  input  logic [3:0]   column_credit,
  input  logic         batch_popped,

  output logic         batch_valid,
  output logic [31:0]  batch_base,
  output logic [255:0] batch_key0,
  output logic [255:0] batch_key1,
  output logic [255:0] batch_key2,
  output logic [255:0] batch_key3,
  output logic [3:0]   write_valid,
  output logic [10:0]  write_addr,
  output logic [113:0] write_bucket,

  output logic         in_flight_zero,
  output logic         idle,
  output logic         stall
);

  logic       build_seen;
  logic [3:0] credit_return;
  logic [2:0] credit_count [4];
  logic [3:0] credit_ok;
  logic       popped;
  logic [5:0] in_flight;
  logic [5:0] in_flight_next;
  logic       drained;
  logic       probe_accept;
  logic       build_accept;

  // Ready from registered state only
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_ok[p] = (credit_count[p] != 3'd0) | credit_return[p];
    end
  end

  assign in_flight_zero = drained;
  assign probe_ready = engine_ready & ~build_seen & ~seed_hold & ~in_flight[5] & (&credit_ok);
  assign build_ready = engine_ready & build_seen & in_flight_zero;

  assign probe_accept = probe_valid & probe_ready;
  assign build_accept = build_valid & build_ready;

  // Input register
  always_ff @(posedge clk) begin
    batch_base <= probe_row_base;
    batch_key0 <= probe_key0;
    batch_key1 <= probe_key1;
    batch_key2 <= probe_key2;
    batch_key3 <= probe_key3;
    write_addr <= build_data[124:114];
    write_bucket <= build_data[113:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_valid <= 1'b0;
      write_valid <= 4'b0;
    end else begin
      batch_valid <= probe_accept;
      for (int p = 0; p < 4; p++) begin
        write_valid[p] <= build_accept & (build_data[126:125] == 2'(p));
      end
    end
  end

  // Build priority
  always_ff @(posedge clk) begin
    if (reset) begin
      build_seen <= 1'b0;
    end else begin
      build_seen <= build_valid;
    end
  end

  // Column credits, six per partition
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 4'b0;
      for (int p = 0; p < 4; p++) begin
        credit_count[p] <= 3'(QUEUE_DEPTH);
      end
    end else begin
      credit_return <= column_credit;
      for (int p = 0; p < 4; p++) begin
        credit_count[p] <= credit_count[p] - 3'(probe_accept) + 3'(credit_return[p]);
      end
    end
  end

  // Count batches accepted and not yet popped.
  // The zero flag is kept as a register of its own, so build_ready is one gate from flip-flops.
  assign in_flight_next = in_flight + 6'(probe_accept) - 6'(popped);

  always_ff @(posedge clk) begin
    if (reset) begin
      popped <= 1'b0;
      in_flight <= 6'd0;
      drained <= 1'b1;
    end else begin
      popped <= batch_popped;
      in_flight <= in_flight_next;
      drained <= (in_flight_next == 6'd0);
    end
  end

  // Status and stall count
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
      stall <= 1'b0;
    end else begin
      idle <= in_flight_zero & ~build_seen & ~seed_hold;
      stall <= probe_valid & ~probe_ready & engine_ready;
    end
  end

endmodule
