// APB slave
module sjp_s_apb
  import sjp_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        engine_ready,
  input  logic        idle,

  output logic        request,
  output logic        command_seed,
  output logic        command_clear,
  output logic        command_join,
  output logic [1:0]  command_read,
  output logic [1:0]  command_table,
  output logic [3:0]  command_row,
  output logic [31:0] command_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        preset_n_sync;
  logic        reset;
  logic        ready_sync;
  logic        idle_sync;
  logic        acknowledge_sync;
  logic        acknowledge_low;
  logic        active;
  logic        waiting;
  logic        start;
  logic        seed_hit;
  logic        block_hit;
  logic [2:0]  block_index;
  logic        status_hit;
  logic        config_hit;
  logic        join_hit;
  logic        core_hit;
  logic        local_read;
  logic [31:0] local_data;
  logic        core_done;
  logic        core_refused;

  // Synchronize the reset and the status flags
  sjp_sync #(.WIDTH(1)) u_preset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (preset_n_sync)
  );

  assign reset = ~preset_n_sync;

  sjp_sync #(.WIDTH(1)) u_ready_sync (
    .clk (pclk),
    .d   (engine_ready),
    .q   (ready_sync)
  );

  sjp_sync #(.WIDTH(1)) u_idle_sync (
    .clk (pclk),
    .d   (idle),
    .q   (idle_sync)
  );

  sjp_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Start on the first cycle of psel.
  // An access whose setup phase fell inside the reset still starts, one cycle late, and is not lost.
  assign start = apb_psel & ~active;

  // Decode the address
  assign seed_hit = (apb_paddr[11:8] == 4'h0) & (apb_paddr[5:2] < 4'(SEED_ROWS));
  assign block_hit = (apb_paddr[11:8] == 4'h1) & (apb_paddr[7:5] == 3'd0);
  assign block_index = apb_paddr[4:2];
  assign status_hit = block_hit & (block_index == 3'd0);
  assign config_hit = block_hit & (block_index == 3'd5);
  assign join_hit = block_hit & (block_index == 3'd6);
  assign core_hit = seed_hit | join_hit | (block_hit & (block_index >= 3'd1) & (block_index <= 3'd4));
  assign local_read = ~apb_pwrite & (status_hit | config_hit);

  always_comb begin
    if (status_hit) begin
      local_data = {30'd0, idle_sync, ready_sync};
    end else begin
      local_data = {8'd0, 8'(RESULT_FIFO_DEPTH), 8'(QUEUE_DEPTH), 8'(PROBE_WINDOW)};
    end
  end

  // Finish a core access on the acknowledge, or refuse it once the core is seen out of service
  assign core_done = request & acknowledge_sync;
  assign core_refused = waiting & ~core_done & ~ready_sync;

  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      active <= 1'b0;
      waiting <= 1'b0;
      request <= 1'b0;
      acknowledge_low <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      if (start) begin
        active <= 1'b1;
      end else if (apb_pready) begin
        active <= 1'b0;
      end

      if (start & ~core_hit) begin
        apb_pready <= 1'b1;
        apb_pslverr <= ~(status_hit | config_hit);
      end

      if (start & core_hit & ~ready_sync) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end

      if (start & core_hit & ready_sync) begin
        waiting <= 1'b1;
      end

      if (core_done) begin
        apb_pready <= 1'b1;
        waiting <= 1'b0;
      end

      if (core_refused) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        waiting <= 1'b0;
      end

      // Raise a request only after the acknowledge of the last one was seen low
      if (~request & ~acknowledge_sync) begin
        acknowledge_low <= 1'b1;
      end

      if (core_done | core_refused) begin
        request <= 1'b0;
      end else if (waiting & ~request & acknowledge_low & ready_sync) begin
        request <= 1'b1;
        acknowledge_low <= 1'b0;
      end
    end
  end

  // Hold the command while the request is out
  always_ff @(posedge pclk) begin
    if (start & core_hit & ready_sync) begin
      command_seed <= (seed_hit | join_hit) & apb_pwrite;
      command_join <= join_hit;
      command_clear <= ~seed_hit & apb_pwrite & (block_index == 3'd4);
      command_read <= (~seed_hit & ~apb_pwrite & (block_index != 3'd4)) ? block_index[1:0] : 2'd0;
      command_table <= apb_paddr[7:6];
      command_row <= apb_paddr[5:2];
      command_data <= apb_pwdata;
    end
  end

  // Return read data
  always_ff @(posedge pclk) begin
    if (start & ~core_hit) begin
      apb_prdata <= local_read ? local_data : 32'd0;
    end else if (start & core_hit & ~ready_sync) begin
      apb_prdata <= 32'd0;
    end else if (core_done) begin
      apb_prdata <= read_data;
    end else if (core_refused) begin
      apb_prdata <= 32'd0;
    end
  end

endmodule
