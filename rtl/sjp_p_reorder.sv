// Reorder buffer and bank-to-lane crossbar
module sjp_p_reorder
  import sjp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 allocate,
  output logic                                 tail_free,
  output logic [REORDER_BITS-1:0]              tail,

  input  logic [BANKS-1:0]                     result_valid,
  input  logic [BANKS-1:0]                     result_hit,
  input  logic [BANKS-1:0][ATTR_BITS-1:0]      result_attr,
  input  logic [BANKS-1:0][TAG_BITS-1:0]       result_tag,

  input  logic                                 retire,
  output logic                                 head_complete,
  output logic [LANES-1:0]                     head_hit,
  output logic [LANES-1:0][ATTR_BITS-1:0]      head_attr
);

  localparam int SLOTS = REORDER_SLOTS;

  logic [SLOTS-1:0]                            busy;
  logic [SLOTS-1:0][LANES-1:0]                 done;
  logic [SLOTS-1:0]                            head;
  logic [SLOTS-1:0]                            allocated;
  logic [SLOTS-1:0]                            complete;

  logic [SLOTS-1:0][LANES-1:0]                 store;
  logic [SLOTS-1:0][LANES-1:0]                 store_hit;
  logic [SLOTS-1:0][LANES-1:0][ATTR_BITS-1:0]  store_attr;
  logic [SLOTS-1:0][LANES-1:0]                 entry_hit;
  logic [SLOTS-1:0][LANES-1:0][ATTR_BITS-1:0]  entry_attr;

  // Route each bank result to the entry its tag names
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        store[s][l] = 1'b0;
        store_hit[s][l] = 1'b0;
        store_attr[s][l] = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (result_valid[b] && result_tag[b] == {REORDER_BITS'(s), LANE_BITS'(l)}) begin
            store[s][l] = 1'b1;
            store_hit[s][l] = store_hit[s][l] | result_hit[b];
            store_attr[s][l] = store_attr[s][l] | result_attr[b];
          end
        end
      end
    end
  end

  // Store entries, one gate each
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic                 entry_clk;
      logic                 hit;
      logic [ATTR_BITS-1:0] attr;

      sjp_clock_gate u_gate (
        .clk       (clk),
        .enable    (store[s][l]),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        hit <= store_hit[s][l];
        attr <= store_attr[s][l];
      end

      assign entry_hit[s][l] = hit;
      assign entry_attr[s][l] = attr;
    end
  end

  // Allocate at the tail, retire at the head. The lane marks are cleared at
  // retire so that the late allocate signal only reaches busy and tail.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      allocated[s] = allocate && tail == REORDER_BITS'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      done <= '0;
      head <= SLOTS'(1);
      tail <= '0;
    end else begin
      busy <= (busy & ~({SLOTS{retire}} & head)) | allocated;
      for (int s = 0; s < SLOTS; s++) begin
        if (retire && head[s]) begin
          done[s] <= '0;
        end else begin
          done[s] <= done[s] | store[s];
        end
      end
      if (retire) begin
        head <= {head[SLOTS-2:0], head[SLOTS-1]};
      end
      if (allocate) begin
        tail <= (tail == REORDER_BITS'(SLOTS - 1)) ? '0 : tail + 1'b1;
      end
    end
  end

  // Reuse a slot in the cycle it retires
  assign tail_free = ~busy[tail] | (retire & head[tail]);

  // Read the head batch
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      complete[s] = busy[s] & (&done[s]);
    end
  end

  assign head_complete = |(head & complete);

  always_comb begin
    head_hit = '0;
    head_attr = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head[s]) begin
        head_hit = head_hit | entry_hit[s];
        head_attr = head_attr | entry_attr[s];
      end
    end
  end

endmodule
