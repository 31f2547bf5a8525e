// Core side of the register crossing
module sjp_s_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        engine_ready,
  input  logic        in_flight_zero,

  input  logic        request,
  input  logic        command_seed,
  input  logic        command_clear,
  input  logic        command_join,
  input  logic [1:0]  command_read,
  input  logic [1:0]  command_table,
  input  logic [3:0]  command_row,
  input  logic [31:0] command_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  input  logic [31:0] batches,
  input  logic [31:0] rows,
  input  logic [31:0] stalls,
  output logic        counter_clear,

  output logic        seed_hold,
  output logic [3:0]  config_valid,
  output logic [3:0]  config_addr,
  output logic [31:0] config_data,
  output logic [3:0]  join_inner
);

  logic       request_sync;
  logic       request_low;
  logic       take;
  logic       seed_apply;
  logic [1:0] seed_table;
  logic       seed_join;

  sjp_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Take a request only after it was seen low, and only while the engine is ready
  assign take = request_sync & request_low & ~acknowledge & ~seed_hold & engine_ready;

  // Apply a seed write once no batch is in flight
  assign seed_apply = seed_hold & in_flight_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_low <= 1'b0;
      acknowledge <= 1'b0;
      seed_hold <= 1'b0;
      counter_clear <= 1'b0;
      config_valid <= 4'b0;
      join_inner <= 4'hF;
    end else begin
      counter_clear <= take & command_clear;
      config_valid <= 4'b0;

      if (~request_sync) begin
        request_low <= 1'b1;
      end else if (take) begin
        request_low <= 1'b0;
      end

      if (take & command_seed) begin
        seed_hold <= 1'b1;
      end else if (seed_apply) begin
        seed_hold <= 1'b0;
        config_valid[seed_table] <= ~seed_join;
      end else if (~request_sync) begin
        // Drop a write whose request fell before it was applied, as after
        // presetn, so that it cannot answer a later request
        seed_hold <= 1'b0;
      end

      // A JOIN write waits for the same condition as a seed write
      if (seed_apply & seed_join) begin
        join_inner <= config_data[3:0];
      end

      if (acknowledge) begin
        acknowledge <= request_sync;
      end else begin
        acknowledge <= (take & ~command_seed) | seed_apply;
      end
    end
  end

  // Hold the read data while acknowledged
  always_ff @(posedge clk) begin
    if (take & command_join) begin
      read_data <= {28'd0, join_inner};
    end else if (take) begin
      case (command_read)
        2'd1:    read_data <= batches;
        2'd2:    read_data <= rows;
        2'd3:    read_data <= stalls;
        default: read_data <= 32'd0;
      endcase
    end
  end

  // Capture a seed write for the configuration bus
  always_ff @(posedge clk) begin
    if (take & command_seed) begin
      seed_table <= command_table;
      seed_join <= command_join;
      config_addr <= command_row;
      config_data <= command_data;
    end
  end

endmodule
