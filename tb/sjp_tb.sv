// Probe engine top-level testbench
module sjp_tb;
  import sjp_model_pkg::*;
  import sjp_bench_pkg::*;

  localparam int RESET_CYCLES = 48;
  localparam int PRESET_CYCLES = 4;
  localparam int RESET_ACT_EDGES = 3;
  localparam int RELEASE_QUIET_EDGES = 7;
  localparam int CONFLICT_FREE_LATENCY = 15;
  localparam int IN_FLIGHT_EDGES = 10;
  localparam int MAX_ERRORS = 10;
  localparam int EPOCH_RING = 256;
  localparam logic [11:0] STATUS_ADDRESS = 12'h100;
  localparam logic [11:0] BATCHES_ADDRESS = 12'h104;
  localparam logic [11:0] ROWS_ADDRESS = 12'h108;
  localparam logic [11:0] STALLS_ADDRESS = 12'h10c;
  localparam logic [11:0] CLEAR_ADDRESS = 12'h110;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h114;
  localparam logic [11:0] JOIN_ADDRESS = 12'h118;

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic probe_valid;
  logic probe_ready;
  logic [31:0] probe_row_base;
  logic [255:0] probe_key [TABLES];
  logic build_valid;
  logic build_ready;
  logic [127:0] build_data;
  logic result_valid;
  logic result_ready;
  logic [3:0] result_count;
  logic [1023:0] result_rows;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  sjp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .probe_valid(probe_valid),
    .probe_ready(probe_ready),
    .probe_row_base(probe_row_base),
    .probe_key0(probe_key[0]),
    .probe_key1(probe_key[1]),
    .probe_key2(probe_key[2]),
    .probe_key3(probe_key[3]),
    .build_valid(build_valid),
    .build_ready(build_ready),
    .build_data(build_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_count(result_count),
    .result_rows(result_rows),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sjp_model model;
  sjp_timing timing;
  sjp_timing timing_late;
  sjp_host host;
  string test_name;
  int unsigned seed;
  real period_ns;
  int errors;
  bit finished;
  bit join_register;

  // Clocks and sample strobes
  realtime clk_high;
  realtime clk_low;
  realtime clk_rise_time;
  realtime pclk_rise_time;
  realtime pclk_phase;
  logic sample_clk;
  logic pclk_sample;
  bit clocks_running;
  longint edge_index;
  longint pclk_index;

  // Sample strobes rise 1 ps before their clocks, when nothing else moves, so
  // that both Verilator and four-state simulators see settled values.
  initial begin : core_clock
    clk = 0;
    sample_clk = 0;
    clk_rise_time = 0;
    wait (clocks_running);
    forever begin
      #(clk_low - 0.001);
      sample_clk = 1;
      #0.001;
      clk_rise_time = $realtime;
      clk = 1;
      #(clk_high);
      clk = 0;
      sample_clk = 0;
    end
  end

  initial begin : apb_clock
    pclk = 0;
    pclk_sample = 0;
    pclk_rise_time = 0;
    wait (clocks_running);
    #(pclk_phase);
    forever begin
      #4.999;
      pclk_sample = 1;
      #0.001;
      pclk_rise_time = $realtime;
      pclk = 1;
      #5.0;
      pclk = 0;
      pclk_sample = 0;
    end
  end

  // Reporting
  int batches_accepted;
  int builds_accepted;
  int results_checked;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1;
    $display("test %s: %0d batches checked, %0d build beats, %0d edges, %0d errors",
             test_name, results_checked, builds_accepted, edge_index, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors in test %s", errors, test_name);
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR edge %0d (%0t): %s", edge_index, $realtime, text);
    if (errors >= MAX_ERRORS) finish_bench();
  endfunction

  // Register epochs: the seeds and JOIN that a batch may meet
  logic [31:0] epoch_seed [EPOCH_RING][TABLES][SEED_ROWS];
  logic [3:0] epoch_join [EPOCH_RING];
  bit epoch_void [EPOCH_RING];
  int epoch_top;
  int epoch_floor;
  int epoch_ceiling;
  int epoch_used;
  int reset_generation;

  function automatic void model_epoch(int e);
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < SEED_ROWS; i++) begin
        model.seed[t][i] = epoch_seed[e % EPOCH_RING][t][i];
      end
    end
    model.inner_tables = epoch_join[e % EPOCH_RING];
  endfunction

  // Open a new epoch as a copy of the latest possible one
  function automatic int epoch_copy();
    int e;
    e = epoch_top + 1;
    if (e - epoch_floor >= EPOCH_RING) fail("too many register writes outstanding");
    for (int tt = 0; tt < TABLES; tt++) begin
      for (int ii = 0; ii < SEED_ROWS; ii++) begin
        epoch_seed[e % EPOCH_RING][tt][ii] = epoch_seed[epoch_ceiling % EPOCH_RING][tt][ii];
      end
    end
    epoch_join[e % EPOCH_RING] = epoch_join[epoch_ceiling % EPOCH_RING];
    epoch_void[e % EPOCH_RING] = 0;
    epoch_top = e;
    epoch_ceiling = e;
    return e;
  endfunction

  function automatic int epoch_push(int t, int i, logic [31:0] value);
    int e;
    e = epoch_copy();
    epoch_seed[e % EPOCH_RING][t][i] = value;
    return e;
  endfunction

  function automatic int epoch_push_join(logic [31:0] value);
    int e;
    e = epoch_copy();
    epoch_join[e % EPOCH_RING] = value[3:0];
    return e;
  endfunction

  function automatic void epoch_zero();
    int e;
    e = epoch_top + 1;
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < SEED_ROWS; i++) begin
        epoch_seed[e % EPOCH_RING][t][i] = '0;
      end
    end
    epoch_join[e % EPOCH_RING] = ALL_INNER;
    epoch_void[e % EPOCH_RING] = 0;
    epoch_top = e;
    epoch_floor = e;
    epoch_ceiling = e;
    epoch_used = e;
  endfunction

  // Scoreboard
  sjp_expectation pending [$];
  int unsigned bench_batches;
  int unsigned bench_rows;
  int unsigned bench_stalls;
  longint accept_edges [$];
  longint last_result_edge;
  int last_latency;
  int rows_seen [9];
  bit timing_on;
  int timing_first;
  int timing_checked;
  int timing_later;

  function automatic void accept_batch(batch_t batch);
    sjp_expectation record;
    record = new(batches_accepted, edge_index, batch);
    for (int e = epoch_floor; e <= epoch_ceiling; e++) begin
      if (!epoch_void[e % EPOCH_RING]) begin
        model_epoch(e);
        record.epoch.push_back(e);
        record.beat.push_back(model.probe(batch));
      end
    end
    if (model.reserved_hits != 0) begin
      fail($sformatf("batch %0d finds an entry with attribute 0 in a table joined as outer", batches_accepted));
      model.reserved_hits = 0;
    end
    pending.push_back(record);
    batches_accepted++;
    bench_batches++;
    accept_edges.push_back(edge_index);
  endfunction

  function automatic void check_result();
    sjp_expectation record;
    beat_t observed;
    int match;
    string text;
    observed.count = result_count;
    observed.rows = result_rows;
    bench_rows += 32'(result_count);
    last_result_edge = edge_index;
    if (pending.size() == 0) begin
      fail($sformatf("result beat with no batch outstanding: %s", beat_text(observed)));
      return;
    end
    record = pending.pop_front();
    results_checked++;
    if (record.first_valid_edge >= 0) last_latency = int'(record.first_valid_edge - record.accept_edge);
    if (result_count <= 8) rows_seen[result_count]++;

    // Pick the earliest register set that gives this beat, never going back
    match = -1;
    foreach (record.epoch[k]) begin
      if (match < 0 && record.epoch[k] >= epoch_used && beats_equal(record.beat[k], observed)) begin
        match = k;
      end
    end
    if (match >= 0) begin
      epoch_used = record.epoch[match];
      return;
    end
    text = $sformatf("batch %0d (row base %h, accepted at edge %0d) gave %s", record.id,
                     record.batch.row_base, record.accept_edge, beat_text(observed));
    foreach (record.epoch[k]) begin
      text = {text, $sformatf("\n    expected (register set %0d, JOIN %h", record.epoch[k],
                              epoch_join[record.epoch[k] % EPOCH_RING])};
      if (record.epoch[k] < epoch_used) text = {text, ", already passed"};
      text = {text, $sformatf(") %s", beat_text(record.beat[k]))};
    end
    if (record.epoch.size() == 0) text = {text, "\n    no register set was possible"};
    fail(text);
  endfunction

  // Result edges against the timing model
  function automatic void take_timing(batch_t batch);
    logic [2:0] lane_bank [TABLES][LANES];
    logic [10:0] address;
    for (int t = 0; t < TABLES; t++) begin
      for (int r = 0; r < LANES; r++) begin
        address = model.hash(t, batch.key[t][r]);
        lane_bank[t][r] = address[2:0];
      end
    end
    timing.take(edge_index, lane_bank);
    timing_late.take(edge_index, lane_bank);
  endfunction

  function automatic void check_beat_edge(sjp_expectation record);
    int index;
    index = record.id - timing_first;
    if (index < 0) return;
    timing_checked++;
    if (index >= timing.beat_edges.size()) begin
      fail($sformatf("batch %0d (taken at edge %0d) offered after edge %0d, before the timing model has it",
                     record.id, record.accept_edge, record.first_valid_edge));
    end else if (timing.beat_edges[index] != record.first_valid_edge) begin
      fail($sformatf("batch %0d (taken at edge %0d) offered after edge %0d, expected after edge %0d",
                     record.id, record.accept_edge, record.first_valid_edge, timing.beat_edges[index]));
    end
    if (index >= timing_late.beat_edges.size() || timing_late.beat_edges[index] != record.first_valid_edge) timing_later++;
  endfunction

  // Probe port driver
  batch_t probe_queue [$];
  batch_t probe_presented;
  bit probe_taken;
  int probe_gap_percent;

  function automatic void present_probe();
    if (probe_valid || probe_queue.size() == 0) return;
    probe_presented = probe_queue.pop_front();
    probe_row_base = probe_presented.row_base;
    for (int t = 0; t < TABLES; t++) begin
      probe_key[t] = batch_column(probe_presented, t);
    end
    probe_valid = 1;
  endfunction

  always @(negedge clk) begin
    if (probe_taken) begin
      probe_valid = 0;
      probe_taken = 0;
    end
    if (!probe_valid && $urandom_range(99) >= probe_gap_percent) present_probe();
  end

  // Build port driver
  logic [127:0] build_queue [$];
  logic [127:0] build_presented;
  bit build_taken;

  function automatic void present_build();
    if (build_valid || build_queue.size() == 0) return;
    build_presented = build_queue.pop_front();
    build_data = build_presented;
    build_valid = 1;
  endfunction

  always @(negedge clk) begin
    if (build_taken) begin
      build_valid = 0;
      build_taken = 0;
    end
    present_build();
  end

  // Result port driver
  int ready_percent;
  bit ready_hold_low;

  always @(negedge clk) begin
    result_ready = !ready_hold_low && $urandom_range(99) < ready_percent;
  end

  // Port monitor
  bit outputs_checked;
  bit core_ready_seen;
  int reset_edges;
  int release_edges;
  longint last_accept_edge;
  bit build_waiting;
  longint last_progress_edge;

  always @(posedge sample_clk) begin
    sjp_expectation head;
    edge_index++;

    // Core reset: transfers may complete for three edges, then every port is held off
    if (!rst_n) begin
      reset_edges++;
      core_ready_seen = 0;
      if (reset_edges > RESET_ACT_EDGES) begin
        outputs_checked = 1;
        if (probe_ready || build_ready || result_valid) begin
          fail($sformatf("port ready or valid during reset (probe_ready %b build_ready %b result_valid %b), %0d edges after rst_n fell",
                         probe_ready, build_ready, result_valid, reset_edges - 1));
        end
      end
    end else begin
      reset_edges = 0;
      release_edges++;
      if (outputs_checked && release_edges <= RELEASE_QUIET_EDGES + 1 && (probe_ready || build_ready || result_valid)) begin
        fail($sformatf("port ready or valid %0d edges after rst_n rose (probe_ready %b build_ready %b result_valid %b)",
                       release_edges - 1, probe_ready, build_ready, result_valid));
      end
    end
    if (!rst_n) release_edges = 0;
    if (probe_ready || build_ready) core_ready_seen = 1;
    if (outputs_checked && build_ready && last_accept_edge >= 0 && edge_index - 1 - last_accept_edge < IN_FLIGHT_EDGES) begin
      fail($sformatf("build_ready high %0d edges after a batch was taken", edge_index - 1 - last_accept_edge));
    end

    if (outputs_checked) begin
      if (rst_n && build_waiting && probe_ready) fail("probe_ready high in the cycle after a build beat was seen waiting");
      if (rst_n && probe_valid && !probe_ready && core_ready_seen) bench_stalls++;
      if (result_valid && pending.size() > 0) begin
        head = pending[0];
        if (head.first_valid_edge < 0) begin
          head.first_valid_edge = edge_index - 1;
          if (timing_on) check_beat_edge(head);
        end
      end

      // Transfers at this edge
      if (probe_valid && probe_ready) begin
        accept_batch(probe_presented);
        if (timing_on) take_timing(probe_presented);
        last_accept_edge = edge_index;
        probe_taken = 1;
        last_progress_edge = edge_index;
      end
      if (build_valid && build_ready) begin
        model.build(build_presented);
        builds_accepted++;
        build_taken = 1;
        last_progress_edge = edge_index;
      end
      if (result_valid && result_ready) begin
        check_result();
        last_progress_edge = edge_index;
      end
      if (!result_ready || pending.size() == 0) last_progress_edge = edge_index;
      if (timing_on) begin
        timing.step(edge_index);
        timing_late.step(edge_index);
      end
      if (edge_index - last_progress_edge > 4000) begin
        fail($sformatf("no result for 4000 edges with %0d batches outstanding", pending.size()));
        last_progress_edge = edge_index;
      end
    end
    build_waiting = build_valid && rst_n;

    // Beats not delivered by the last edge before the internal reset are discarded
    if (!rst_n && reset_edges == RESET_ACT_EDGES) begin
      pending.delete();
      accept_edges.delete();
      last_accept_edge = -1;
      epoch_zero();
      reset_generation++;
      bench_batches = 0;
      bench_rows = 0;
      bench_stalls = 0;
    end
  end

  // Outputs move only at rising clock edges
  always @(probe_ready or build_ready or result_valid or result_count or result_rows) begin
    if (outputs_checked && !finished && $realtime != clk_rise_time) begin
      fail($sformatf("core output changed between clock edges (probe_ready %b build_ready %b result_valid %b)",
                     probe_ready, build_ready, result_valid));
    end
  end

  // Handshake rules
  assert property (@(posedge sample_clk) disable iff (!rst_n || !outputs_checked)
                   result_valid && !result_ready |=> result_valid && $stable(result_count) && $stable(result_rows))
    else fail("result beat changed or dropped while result_ready was low");

  assert property (@(posedge sample_clk) disable iff (!outputs_checked) !(probe_ready && build_ready))
    else fail("probe_ready and build_ready both high");

  assert property (@(posedge sample_clk) disable iff (!outputs_checked)
                   !$isunknown({probe_ready, build_ready, result_valid}))
    else fail("unknown value on probe_ready, build_ready or result_valid");

  assert property (@(posedge sample_clk) disable iff (!outputs_checked)
                   result_valid |-> !$isunknown({result_count, result_rows}) && result_count <= 4'd8)
    else fail("result_count unknown or above 8");

  // APB master
  logic apb_sampled_pready;
  logic apb_sampled_pslverr;
  logic [31:0] apb_sampled_prdata;
  bit apb_checked;
  bit apb_cut;
  bit apb_busy;
  realtime apb_setup_time;
  realtime apb_release_time;
  int apb_last_waits;

  always @(posedge pclk_sample) begin
    pclk_index++;
    apb_sampled_pready = apb_pready;
    apb_sampled_pslverr = apb_pslverr;
    apb_sampled_prdata = apb_prdata;
  end

  assert property (@(posedge pclk_sample) disable iff (!presetn || !apb_checked)
                   apb_psel && apb_penable |-> !$isunknown(apb_pready))
    else fail("apb_pready unknown in an access phase");

  assert property (@(posedge pclk_sample) disable iff (!presetn || !apb_checked)
                   apb_psel && apb_penable && apb_pready |-> !$isunknown({apb_pslverr, apb_prdata}))
    else fail("apb_pslverr or apb_prdata unknown at the end of a transfer");

  assert property (@(posedge pclk_sample) disable iff (!presetn || !apb_checked)
                   apb_pready |-> apb_psel && apb_penable)
    else fail("apb_pready high outside an access phase");

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit done);
    int waits;
    read_data = '0;
    error = 0;
    done = 0;
    wait (!apb_busy);
    apb_busy = 1;
    apb_cut = 0;
    @(negedge pclk);
    while (!presetn) @(negedge pclk);
    apb_setup_time = $realtime;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    if (!apb_cut) apb_penable = 1;
    waits = 0;
    while (!apb_cut) begin
      @(posedge pclk);
      if (apb_cut) break;
      if (apb_sampled_pready) begin
        done = 1;
        error = apb_sampled_pslverr;
        read_data = apb_sampled_prdata;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
        break;
      end
    end
    apb_last_waits = waits;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error, output bit done);
    logic [31:0] ignored;
    apb_transfer(1, address, data, ignored, error, done);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error, output bit done);
    apb_transfer(0, address, '0, data, error, done);
  endtask

  function automatic logic [11:0] seed_address(int t, int i);
    return 12'(64 * t + 4 * i);
  endfunction

  // Settle a register write's epoch once its outcome is known. A core reset
  // in between has already replaced every epoch.
  function automatic void settle_epoch(int e, int previous_ceiling, int generation, bit error, bit done, string name);
    if (generation != reset_generation) return;
    if (done && !error) begin
      epoch_floor = e;
    end else if (done && error) begin
      epoch_void[e % EPOCH_RING] = 1;
      epoch_ceiling = previous_ceiling;
      foreach (pending[k]) pending[k].drop_epoch(e);
      if (epoch_used >= e) fail($sformatf("a batch used the %s write although it returned pslverr", name));
    end
  endfunction

  // Record a seed write as a possible new seed set until its outcome is known
  task automatic seed_write(input int t, input int i, input logic [31:0] value, output bit error, output bit done,
                            input logic [1:0] low_bits = 2'b00);
    int e;
    int previous_ceiling;
    int generation;
    previous_ceiling = epoch_ceiling;
    e = epoch_push(t, i, value);
    generation = reset_generation;
    apb_write(seed_address(t, i) | 12'(low_bits), value, error, done);
    settle_epoch(e, previous_ceiling, generation, error, done, $sformatf("SEED[%0d][%0d]", t, i));
  endtask

  // A JOIN write is tracked like a seed write
  task automatic join_write(input logic [31:0] value, output bit error, output bit done, input logic [1:0] low_bits = 2'b00);
    int e;
    int previous_ceiling;
    int generation;
    previous_ceiling = epoch_ceiling;
    e = epoch_push_join(value);
    generation = reset_generation;
    apb_write(JOIN_ADDRESS | 12'(low_bits), value, error, done);
    settle_epoch(e, previous_ceiling, generation, error, done, $sformatf("JOIN %h", value));
  endtask

  task automatic write_join_checked(logic [31:0] value, logic [1:0] low_bits = 2'b00);
    bit error;
    bit done;
    join_write(value, error, done, low_bits);
    if (!done || error) fail($sformatf("write of JOIN %h failed (done %b, pslverr %b)", value, done, error));
  endtask

  // JOIN must read as one of the values that the open epochs allow
  function automatic bit join_possible(logic [31:0] data);
    if (data[31:4] != '0) return 0;
    for (int e = epoch_floor; e <= epoch_ceiling; e++) begin
      if (!epoch_void[e % EPOCH_RING] && epoch_join[e % EPOCH_RING] == data[3:0]) return 1;
    end
    return 0;
  endfunction

  function automatic string join_choices();
    string text;
    text = "";
    for (int e = epoch_floor; e <= epoch_ceiling; e++) begin
      if (!epoch_void[e % EPOCH_RING]) text = {text, $sformatf(" %h", epoch_join[e % EPOCH_RING])};
    end
    return text;
  endfunction

  task automatic read_join_expect(string name, logic [1:0] low_bits = 2'b00);
    logic [31:0] data;
    bit error;
    bit done;
    apb_read(JOIN_ADDRESS | 12'(low_bits), data, error, done);
    if (!done || error || !join_possible(data)) begin
      fail($sformatf("%s read %h (pslverr %b, done %b), expected one of%s", name, data, error, done, join_choices()));
    end
  endtask

  // A read of JOIN in the first cycle after a reset: pslverr with data 0, or the value in place
  task automatic first_join_access(string reset_name);
    logic [31:0] data;
    bit error;
    bit done;
    apb_read(JOIN_ADDRESS, data, error, done);
    $display("JOIN in the first cycle after %s: %h, pslverr %b", reset_name, data, error);
    if (!done) fail($sformatf("JOIN read after %s never completed", reset_name));
    else if (error && data != 0) fail($sformatf("JOIN read with pslverr after %s returned %h", reset_name, data));
    else if (!error && !join_possible(data)) begin
      fail($sformatf("JOIN read %h after %s, expected one of%s", data, reset_name, join_choices()));
    end
  endtask

  function automatic logic [3:0] other_join();
    return 4'($urandom_range(14));
  endfunction

  task automatic write_seed_checked(int t, int i, logic [31:0] value);
    bit error;
    bit done;
    seed_write(t, i, value, error, done);
    if (!done || error) fail($sformatf("write of SEED[%0d][%0d] failed (done %b, pslverr %b)", t, i, done, error));
  endtask

  task automatic write_all_seeds();
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < SEED_ROWS; i++) begin
        write_seed_checked(t, i, host.seed[t][i]);
      end
    end
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    bit error;
    bit done;
    apb_read(address, data, error, done);
    if (!done || error || data !== expected) begin
      fail($sformatf("%s read %h (pslverr %b, done %b), expected %h", name, data, error, done, expected));
    end
  endtask

  task automatic read_expect_range(logic [11:0] address, int unsigned low, int unsigned high, string name);
    logic [31:0] data;
    bit error;
    bit done;
    apb_read(address, data, error, done);
    if (!done || error || data < low || data > high) begin
      fail($sformatf("%s read %0d (pslverr %b), expected %0d to %0d", name, data, error, low, high));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    bit done;
    apb_read(STATUS_ADDRESS, status, error, done);
    if (!done || error) fail($sformatf("STATUS read failed (pslverr %b)", error));
    if (done && apb_last_waits != 0 && apb_settled()) fail($sformatf("STATUS took %0d wait states", apb_last_waits));
  endtask

  // The APB side leaves its own reset through a synchronizer, so wait states
  // right after presetn are not held against a pclk-domain register.
  function automatic bit apb_settled();
    return apb_setup_time - apb_release_time > 30.0;
  endfunction

  task automatic wait_status_ready();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_status(status);
      if (status[0]) return;
    end
    fail("STATUS never showed the engine ready");
  endtask

  task automatic clear_counters();
    bit error;
    bit done;
    wait_idle();
    apb_write(CLEAR_ADDRESS, 32'hffff_ffff, error, done);
    if (!done || error) fail($sformatf("CLEAR write failed (pslverr %b)", error));
    bench_batches = 0;
    bench_rows = 0;
    bench_stalls = 0;
    accept_edges.delete();
  endtask

  task automatic check_counters(bit with_stalls);
    wait_idle();
    $display("checking counters: %0d batches, %0d rows, %0d stall cycles", bench_batches, bench_rows, bench_stalls);
    read_expect(BATCHES_ADDRESS, bench_batches, "BATCHES");
    read_expect(ROWS_ADDRESS, bench_rows, "ROWS");
    if (with_stalls) read_expect(STALLS_ADDRESS, bench_stalls, "STALLS");
  endtask

  // Waiting
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    longint start;
    start = edge_index;
    while (probe_queue.size() > 0 || probe_valid || build_queue.size() > 0 || build_valid || pending.size() > 0) begin
      @(negedge clk);
      if (edge_index - start > 40000) begin
        fail($sformatf("engine did not drain: %0d batches queued, %0d outstanding, %0d build beats queued",
                       probe_queue.size(), pending.size(), build_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_probes_sent();
    while (probe_queue.size() > 0 || probe_valid) @(negedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  // Keep away from rising edges so that an asynchronous change never lands on one
  task automatic avoid_clk_edge();
    realtime since;
    since = $realtime - clk_rise_time;
    while (since < 0.005 || since > clk_high + clk_low - 0.005) begin
      #0.007;
      since = $realtime - clk_rise_time;
    end
  endtask

  task automatic avoid_pclk_edge();
    realtime since;
    since = $realtime - pclk_rise_time;
    while (since < 0.005 || since > 9.995) begin
      #0.007;
      since = $realtime - pclk_rise_time;
    end
  endtask

  // Resets
  task automatic core_reset(int cycles);
    avoid_clk_edge();
    rst_n = 0;
    #(cycles * (clk_high + clk_low));
    avoid_clk_edge();
    rst_n = 1;
  endtask

  task automatic apb_reset(int cycles);
    avoid_pclk_edge();
    presetn = 0;
    apb_cut = apb_busy;
    apb_psel = 0;
    apb_penable = 0;
    #(cycles * 10.0);
    avoid_pclk_edge();
    presetn = 1;
    apb_release_time = $realtime;
  endtask

  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    clocks_running = 1;
    fork
      begin
        #((RESET_CYCLES + 16) * (clk_high + clk_low));
        avoid_clk_edge();
        rst_n = 1;
      end
      begin
        #((PRESET_CYCLES + 2) * 10.0 + pclk_phase);
        avoid_pclk_edge();
        presetn = 1;
        apb_release_time = $realtime;
      end
    join
    apb_checked = 1;
    wait_pclk(2);
    wait_status_ready();
  endtask

  // Batches
  function automatic batch_t random_batch(int hit_percent);
    batch_t batch;
    batch.row_base = $urandom();
    for (int t = 0; t < TABLES; t++) begin
      for (int r = 0; r < LANES; r++) begin
        if ($urandom_range(99) < hit_percent && host.stored[t].size() > 0) batch.key[t][r] = host.stored_key(t);
        else batch.key[t][r] = host.absent_key(t);
      end
    end
    return batch;
  endfunction

  // Each column's eight keys fall in eight different banks
  function automatic batch_t conflict_free_batch(int hit_percent);
    batch_t batch;
    int bank [LANES];
    int swap;
    int other;
    batch.row_base = $urandom();
    for (int t = 0; t < TABLES; t++) begin
      for (int r = 0; r < LANES; r++) bank[r] = r;
      for (int r = LANES - 1; r > 0; r--) begin
        other = $urandom_range(r);
        swap = bank[r];
        bank[r] = bank[other];
        bank[other] = swap;
      end
      for (int r = 0; r < LANES; r++) begin
        if ($urandom_range(99) < hit_percent && host.bank_keys[t][bank[r]].size() > 0) begin
          batch.key[t][r] = host.stored_key_in_bank(t, bank[r]);
        end else begin
          batch.key[t][r] = host.absent_key_in_bank(t, bank[r]);
        end
      end
    end
    return batch;
  endfunction

  function automatic batch_t one_bank_batch(int bank, int hit_percent);
    batch_t batch;
    batch.row_base = $urandom();
    for (int t = 0; t < TABLES; t++) begin
      for (int r = 0; r < LANES; r++) begin
        if ($urandom_range(99) < hit_percent && host.bank_keys[t][bank].size() > 0) begin
          batch.key[t][r] = host.stored_key_in_bank(t, bank);
        end else begin
          batch.key[t][r] = host.absent_key_in_bank(t, bank);
        end
      end
    end
    return batch;
  endfunction

  function automatic batch_t same_key_batch(logic [31:0] key [TABLES]);
    batch_t batch;
    batch.row_base = $urandom();
    for (int t = 0; t < TABLES; t++) begin
      for (int r = 0; r < LANES; r++) batch.key[t][r] = key[t];
    end
    return batch;
  endfunction

  task automatic send_random(int count, int hit_percent);
    for (int n = 0; n < count; n++) probe_queue.push_back(random_batch(hit_percent));
  endtask

  // Feed the probe port from a process of its own until told to stop
  bit feeding;
  int feed_hit_percent;

  task automatic feeder();
    while (feeding) begin
      if (probe_queue.size() < 4) probe_queue.push_back(random_batch(feed_hit_percent));
      @(negedge clk);
    end
  endtask

  task automatic start_feeding(int hit_percent);
    feeding = 1;
    feed_hit_percent = hit_percent;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feeding();
    feeding = 0;
    @(negedge clk);
    probe_queue.delete();
  endtask

  // Tables
  task automatic load_table(int t);
    for (int b = 0; b < BUCKETS; b++) build_queue.push_back(host.build_beat(t, b));
  endtask

  task automatic wait_builds();
    longint start;
    start = edge_index;
    while (build_queue.size() > 0 || build_valid) begin
      @(negedge clk);
      if (edge_index - start > 20000) begin
        fail($sformatf("build port stalled with %0d beats queued", build_queue.size()));
        return;
      end
    end
  endtask

  // Draw seeds and half-full tables, then load both at once
  task automatic load_all_tables();
    int loaded;
    $display("loading four tables of %0d buckets at half load", BUCKETS);
    for (int t = 0; t < TABLES; t++) begin
      host.random_seeds(t);
      host.fill_random(t, BUCKETS);
      load_table(t);
    end
    loaded = builds_accepted;
    fork
      write_all_seeds();
      wait_builds();
    join
    if (builds_accepted - loaded != TABLES * BUCKETS) begin
      fail($sformatf("%0d build beats accepted, expected %0d", builds_accepted - loaded, TABLES * BUCKETS));
    end
    $display("tables and seeds loaded at edge %0d", edge_index);
  endtask

  task automatic send_bucket(int t, logic [10:0] address, logic [56:0] entry0, logic [56:0] entry1);
    host.set_bucket(t, address, entry0, entry1);
    build_queue.push_back(host.build_beat(t, address));
  endtask

  // With every seed at zero, every key reads bucket 0, so a batch of key
  // zero_key shows whether any seed row is still set.
  logic [31:0] zero_key;

  task automatic check_zero_seeds(bit write_buckets);
    logic [31:0] keys [TABLES];
    if (write_buckets) begin
      for (int t = 0; t < TABLES; t++) begin
        send_bucket(t, 11'd0, make_entry(1'b1, host.attribute(), zero_key), make_entry(1'b1, host.attribute(), host.absent_key(t)));
      end
    end
    wait_builds();
    for (int t = 0; t < TABLES; t++) keys[t] = zero_key;
    probe_queue.push_back(same_key_batch(keys));
    probe_queue.push_back(random_batch(50));
    wait_idle();
  endtask

  function automatic logic [31:0] seed_moving_zero_key();
    logic [31:0] value;
    do value = $urandom(); while (!(^(value & zero_key)));
    return value;
  endfunction

  // A stored key of table t whose bucket moves under either seed-row change
  function automatic logic [31:0] moving_stored_key(int t, logic [31:0] change_a, logic [31:0] change_b);
    logic [31:0] key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = host.stored_key(t);
      if ((^(key & change_a)) && (^(key & change_b))) return key;
    end
    fail($sformatf("no stored key of table %0d moves under both seed changes", t));
    return key;
  endfunction

  function automatic logic [31:0] nonzero_random();
    logic [31:0] value;
    do value = $urandom(); while (value == 0);
    return value;
  endfunction

  // Throughput over a window of accepted batches
  function automatic real rows_per_cycle(int first, int last);
    longint cycles;
    cycles = accept_edges[last] - accept_edges[first];
    if (cycles <= 0) return 0.0;
    return 8.0 * real'(last - first) / real'(cycles);
  endfunction

  // Idle cycles between accepted batches, for the throughput reports
  function automatic void report_gaps(int first, int last);
    int gaps [8];
    longint gap;
    string text;
    foreach (gaps[k]) gaps[k] = 0;
    for (int n = first + 1; n <= last; n++) begin
      gap = accept_edges[n] - accept_edges[n - 1] - 1;
      gaps[gap > 7 ? 7 : gap]++;
    end
    text = "idle cycles before each batch:";
    foreach (gaps[k]) text = {text, k == 7 ? $sformatf(" %0d+:%0d", k, gaps[k]) : $sformatf(" %0d:%0d", k, gaps[k])};
    $display("%s", text);
    text = "first batches after an idle cycle:";
    for (int n = first + 1, shown = 0; n <= last && shown < 12; n++) begin
      if (accept_edges[n] - accept_edges[n - 1] > 1) begin
        text = {text, $sformatf(" %0d", n)};
        shown++;
      end
    end
    $display("%s", text);
  endfunction

  // Tests
  task automatic test_workload();
    real rate;
    realtime workload_start;
    realtime workload_end;
    load_all_tables();
    ready_percent = 100;
    probe_gap_percent = 0;
    accept_edges.delete();
    $display("sustained stream of 2400 random batches, 80%% of keys from the tables");
    send_random(2400, 80);
    workload_start = $realtime;
    wait_idle();
    workload_end = $realtime;
    rate = rows_per_cycle(200, 2200);
    $display("rows per cycle over batches 200 to 2200: %0.3f", rate);
    report_gaps(200, 2200);
    $display("FIGURE workload_start_ns %0d", longint'(workload_start));
    $display("FIGURE workload_end_ns %0d", longint'(workload_end));
    $display("FIGURE rows_per_cycle %0.3f", rate);
    for (int n = 0; n <= 8; n++) $display("result count %0d: %0d beats", n, rows_seen[n]);
    if (rate < 4.0) $display("note: below the sustained goal of 4 rows per cycle");
  endtask

  task automatic test_peak();
    real rate;
    int latency_max;
    int latency_min;
    load_all_tables();
    ready_percent = 100;
    probe_gap_percent = 0;

    // Latency from an idle pipeline
    latency_max = 0;
    latency_min = 1000;
    for (int n = 0; n < 6; n++) begin
      wait_edges(4);
      last_latency = -1;
      probe_queue.push_back(conflict_free_batch(90));
      wait_idle();
      if (last_latency < 0) fail("no latency measured");
      else if (last_latency != CONFLICT_FREE_LATENCY) begin
        fail($sformatf("conflict-free batch from an idle pipeline took %0d edges, not %0d", last_latency, CONFLICT_FREE_LATENCY));
      end
      if (last_latency > latency_max) latency_max = last_latency;
      if (last_latency < latency_min) latency_min = last_latency;
    end
    $display("conflict-free latency from an idle pipeline: %0d to %0d edges", latency_min, latency_max);
    $display("FIGURE conflict_free_latency_cycles %0d", latency_max);

    $display("conflict-free stream of 1200 batches");
    accept_edges.delete();
    for (int n = 0; n < 1200; n++) probe_queue.push_back(conflict_free_batch(90));
    wait_idle();
    rate = rows_per_cycle(100, 1100);
    report_gaps(100, 1100);
    $display("FIGURE peak_rows_per_cycle %0.3f", rate);
    for (int n = 0; n <= 8; n++) $display("result count %0d: %0d beats", n, rows_seen[n]);
  endtask

  task automatic test_backpressure();
    int t;
    load_all_tables();
    probe_gap_percent = 10;
    for (int phase = 0; phase < 12; phase++) begin
      case (phase % 4)
        0: ready_percent = 50;
        1: ready_percent = 10;
        2: ready_percent = 90;
        default: ready_percent = $urandom_range(100);
      endcase
      $display("phase %0d: result_ready high %0d%% of cycles", phase, ready_percent);
      send_random(120, 85);

      // A few buckets change between phases
      if (phase % 3 == 2) begin
        t = $urandom_range(TABLES - 1);
        for (int n = 0; n < 4; n++) begin
          send_bucket(t, 11'($urandom()), make_entry(1'b1, host.attribute(), host.absent_key(t)),
                      make_entry(1'b1, host.attribute(), host.absent_key(t)));
        end
      end
      wait_edges(200);
    end
    ready_percent = 100;
    wait_idle();
  endtask

  task automatic test_build_order();
    logic [31:0] old_keys [$];
    logic [31:0] key;
    logic [10:0] address;
    int t;
    batch_t batch;
    load_all_tables();
    ready_percent = 100;
    probe_gap_percent = 0;

    // Build then probe on one bucket, with a probe of the old contents ahead
    $display("build and probe on one bucket");
    for (int n = 0; n < 8; n++) begin
      t = $urandom_range(TABLES - 1);
      batch = random_batch(100);
      key = batch.key[t][$urandom_range(LANES - 1)];
      address = host.hash(t, key);
      probe_queue.push_back(batch);
      send_bucket(t, address, make_entry(1'b1, host.attribute(), key), make_entry(1'b0, '0, '0));
      probe_queue.push_back(batch);
      wait_idle();
      send_bucket(t, address, make_entry(1'b1, host.attribute(), host.absent_key(t)), make_entry(1'b1, host.attribute(), key));
      probe_queue.push_back(batch);
      wait_idle();
    end

    // A build must wait for batches whose keys all queue on bank 0
    $display("build behind two batches on bank 0");
    for (int n = 0; n < 4; n++) begin
      batch = one_bank_batch(0, 100);
      probe_queue.push_back(batch);
      probe_queue.push_back(one_bank_batch(0, 100));
      wait_probes_sent();
      wait_edges(1);
      t = $urandom_range(TABLES - 1);
      key = batch.key[t][0];
      send_bucket(t, host.hash(t, key), make_entry(1'b1, host.attribute(), host.absent_key(t)), make_entry(1'b0, '0, '0));
      wait_builds();
      probe_queue.push_back(batch);
      wait_idle();
    end

    // Builds and probes mixed at random
    $display("builds mixed into a random stream");
    for (int n = 0; n < 300; n++) begin
      if ($urandom_range(99) < 15) begin
        t = $urandom_range(TABLES - 1);
        key = host.stored_key(t);
        send_bucket(t, host.hash(t, key), make_entry(1'b1, host.attribute(), host.absent_key(t)),
                    make_entry($urandom_range(1), host.attribute(), key));
      end
      probe_queue.push_back(random_batch(85));
      if ($urandom_range(99) < 30) wait_edges($urandom_range(12));
    end
    wait_idle();

    // Reload a full table with a new key set: the old keys must miss
    t = $urandom_range(TABLES - 1);
    $display("table %0d full, then reloaded full with other keys", t);
    host.fill_full(t);
    load_table(t);
    wait_builds();
    send_random(100, 90);
    wait_idle();
    for (int n = 0; n < 100; n++) begin
      batch = random_batch(95);
      for (int r = 0; r < LANES; r++) batch.key[t][r] = host.stored_key(t);
      probe_queue.push_back(batch);
    end
    old_keys = host.stored[t];
    host.fill_full(t);
    load_table(t);
    wait_builds();
    wait_idle();
    $display("probing the old keys after the reload");
    for (int n = 0; n < 100; n++) begin
      batch = random_batch(95);
      for (int r = 0; r < LANES; r++) batch.key[t][r] = old_keys[$urandom_range(old_keys.size() - 1)];
      probe_queue.push_back(batch);
    end
    wait_idle();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] status;
    bit error;
    bit done;
    int t;
    int i;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [5];
    load_all_tables();
    ready_percent = 100;
    probe_gap_percent = 0;

    // Read-only and write-only registers
    $display("register reads");
    apb_read(CONFIG_ADDRESS, data, error, done);
    $display("CONFIG %h: window %0d, queue %0d, result FIFO %0d", data, data[7:0], data[15:8], data[23:16]);
    if (!done || error || data[7:0] < 8 || data[7:0] > 24 || data[15:8] != 6 || data[23:16] != 6 || data[31:24] != 0) begin
      fail($sformatf("CONFIG read %h (pslverr %b)", data, error));
    end
    if (apb_last_waits != 0) fail($sformatf("CONFIG took %0d wait states", apb_last_waits));
    wait_pclk(4);
    read_status(status);
    if (status !== 32'h3) fail($sformatf("STATUS %h when idle, expected 3", status));
    for (t = 0; t < TABLES; t++) begin
      for (i = 0; i < SEED_ROWS; i++) read_expect(seed_address(t, i), 32'h0, $sformatf("SEED[%0d][%0d]", t, i));
    end
    if (join_register) read_expect(JOIN_ADDRESS, 32'hf, "JOIN after reset");

    // Unmapped addresses, with 0x118 unmapped only without JOIN
    unmapped = '{12'h02c, 12'h03c, 12'h0ec, join_register ? 12'h11c : 12'h118, 12'h1fc, 12'h400, 12'h800, 12'hffc};
    read_only = '{STATUS_ADDRESS, CONFIG_ADDRESS, BATCHES_ADDRESS, ROWS_ADDRESS, STALLS_ADDRESS};
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], data, error, done);
      if (!done || !error || data != 0) fail($sformatf("read of unmapped %h gave %h, pslverr %b", unmapped[k], data, error));
      if (apb_last_waits != 0) fail($sformatf("read of unmapped %h took %0d wait states", unmapped[k], apb_last_waits));
      apb_write(unmapped[k], $urandom(), error, done);
      if (!done || !error) fail($sformatf("write to unmapped %h gave pslverr %b", unmapped[k], error));
    end

    // Counters against the bench's own counts
    $display("counters");
    clear_counters();
    check_counters(1);
    probe_gap_percent = 20;
    ready_percent = 60;
    send_random(400, 85);
    check_counters(1);
    clear_counters();
    check_counters(1);
    send_random(200, 85);
    check_counters(1);

    // Writes to read-only registers and reads of CLEAR change nothing
    $display("read-only writes and write-only reads");
    send_random(100, 85);
    wait_idle();
    foreach (read_only[k]) begin
      apb_write(read_only[k], 32'hffff_ffff, error, done);
      if (!done || error) fail($sformatf("write to read-only %h: pslverr %b", read_only[k], error));
    end
    read_expect(CLEAR_ADDRESS, 32'h0, "CLEAR");
    read_status(status);
    if (status !== 32'h3) fail($sformatf("STATUS %h after writes to read-only registers", status));
    check_counters(1);

    // Counter reads and a CLEAR in traffic land at one edge during the access
    $display("counter reads and CLEAR in traffic");
    start_feeding(85);
    for (int n = 0; n < 3; n++) begin
      int unsigned count_before;
      wait_edges($urandom_range(20, 80));
      count_before = bench_batches;
      apb_read(BATCHES_ADDRESS, data, error, done);
      if (!done || error || data < count_before || data > bench_batches) begin
        fail($sformatf("BATCHES %0d read in traffic, bench counted %0d to %0d during the access", data, count_before, bench_batches));
      end
      count_before = bench_rows;
      apb_read(ROWS_ADDRESS, data, error, done);
      if (!done || error || data < count_before || data > bench_rows) begin
        fail($sformatf("ROWS %0d read in traffic, bench counted %0d to %0d during the access", data, count_before, bench_rows));
      end
    end
    begin
      longint window_start;
      longint window_end;
      int unsigned low;
      int unsigned high;
      window_start = edge_index;
      apb_write(CLEAR_ADDRESS, 32'h1, error, done);
      window_end = edge_index;
      if (!done || error) fail("CLEAR in traffic failed");
      wait_edges(100);
      stop_feeding();
      wait_idle();
      low = 0;
      high = 0;
      foreach (accept_edges[n]) begin
        if (accept_edges[n] > window_end) low++;
        if (accept_edges[n] >= window_start) high++;
      end
      read_expect_range(BATCHES_ADDRESS, low, high, "BATCHES after a CLEAR in traffic");
    end
    clear_counters();

    // Seed writes in traffic: batches before use the old seed, batches after the new
    $display("seed writes during traffic");
    start_feeding(85);
    for (int n = 0; n < 4; n++) begin
      t = $urandom_range(TABLES - 1);
      i = $urandom_range(SEED_ROWS - 1);
      wait_edges(100);
      write_seed_checked(t, i, $urandom());
      wait_edges(100);
      write_seed_checked(t, i, host.seed[t][i]);
    end
    stop_feeding();
    wait_idle();

    // Seed write while batches wait behind a stalled result port
    $display("seed write with batches waiting and result_ready low");
    ready_percent = 100;
    ready_hold_low = 1;
    start_feeding(85);
    begin
      longint low_since;
      low_since = edge_index;
      while (edge_index - low_since < 64) begin
        @(negedge clk);
        if (probe_ready) low_since = edge_index;
      end
    end
    stop_feeding();
    $display("%0d batches outstanding behind the result port", pending.size());
    read_status(status);
    wait_pclk(4);
    read_status(status);
    if (status[1] !== 1'b0) fail($sformatf("STATUS %h shows idle with %0d batches outstanding", status, pending.size()));
    t = $urandom_range(TABLES - 1);
    i = $urandom_range(SEED_ROWS - 1);
    old_value = host.seed[t][i];
    fork
      write_seed_checked(t, i, old_value ^ 32'h0000_ffff);
      begin
        wait_edges(400);
        if (!apb_busy) fail("seed write completed while batches waited behind result_ready low");
        ready_hold_low = 0;
      end
    join
    send_random(50, 85);
    wait_idle();
    write_seed_checked(t, i, old_value);
    if (join_register) apb_join();

    // Byte address bits [1:0] are ignored
    t = $urandom_range(TABLES - 1);
    i = $urandom_range(SEED_ROWS - 1);
    seed_write(t, i, 32'h0, error, done, 2'b11);
    if (!done || error) fail("seed write with address bits [1:0] set failed");
    send_random(40, 90);
    wait_idle();
    write_seed_checked(t, i, host.seed[t][i]);
    send_random(40, 90);
    check_counters(1);
    clear_counters();
    read_expect(BATCHES_ADDRESS, 0, "BATCHES after CLEAR");
    read_expect(ROWS_ADDRESS, 0, "ROWS after CLEAR");
    read_expect(STALLS_ADDRESS, 0, "STALLS after CLEAR");
  endtask

  // JOIN checks of the apb run
  task automatic apb_join();
    logic [31:0] values [8];
    logic [3:0] value;
    logic [31:0] status;

    // Read-back with the engine idle; bits [31:4] read 0 and ignore writes
    $display("JOIN read-back");
    values = '{32'h0, 32'hffff_fff0, 32'h0000_0005, 32'ha5a5_a5aa, 32'hffff_ffff, 32'h0000_0010, $urandom(), $urandom()};
    clear_counters();
    foreach (values[k]) begin
      write_join_checked(values[k]);
      read_expect(JOIN_ADDRESS, {28'h0, values[k][3:0]}, $sformatf("JOIN after writing %h", values[k]));
      send_random(20, 80);
      wait_idle();
    end
    check_counters(1);

    // Address bits [1:0] are ignored
    write_join_checked(32'h9, 2'b11);
    read_join_expect("JOIN at 0x11a", 2'b10);
    read_expect(JOIN_ADDRESS, 32'h9, "JOIN after a write at 0x11b");

    // Writes and reads in traffic: a batch taken during a write may use either value
    $display("JOIN writes during traffic");
    start_feeding(80);
    for (int n = 0; n < 6; n++) begin
      wait_edges($urandom_range(40, 120));
      write_join_checked($urandom());
      wait_edges($urandom_range(10, 60));
      read_join_expect("JOIN in traffic");
    end
    stop_feeding();
    wait_idle();

    // JOIN write while batches wait behind a stalled result port
    $display("JOIN write with batches waiting and result_ready low");
    write_join_checked(32'hf);
    ready_hold_low = 1;
    start_feeding(70);
    begin
      longint low_since;
      low_since = edge_index;
      while (edge_index - low_since < 64) begin
        @(negedge clk);
        if (probe_ready) low_since = edge_index;
      end
    end
    stop_feeding();
    $display("%0d batches outstanding behind the result port", pending.size());
    read_status(status);
    if (status[1] !== 1'b0) fail($sformatf("STATUS %h shows idle with %0d batches outstanding", status, pending.size()));
    value = other_join();
    fork
      write_join_checked(value);
      begin
        wait_edges(400);
        if (!apb_busy) fail("JOIN write completed while batches waited behind result_ready low");
        ready_hold_low = 0;
      end
    join
    read_expect(JOIN_ADDRESS, value, "JOIN after the waiting write");
    send_random(50, 70);
    wait_idle();
    write_join_checked(32'hf);
    read_expect(JOIN_ADDRESS, 32'hf, "JOIN back at f");
  endtask

  // After a core reset: the seeds are zero and the counters restart
  task automatic after_core_reset(bit first_time, bit restore_seeds = 1);
    wait_status_ready();
    if (join_register) read_join_expect("JOIN after rst_n");
    check_zero_seeds(first_time);
    check_counters(0);
    if (restore_seeds) write_all_seeds();
  endtask

  task automatic core_reset_in_traffic(bit hold_ready_low, bit present_at_edges);
    logic [31:0] keys [TABLES];
    int address;
    int t;
    wait_edges($urandom_range(20, 120));
    if (hold_ready_low) begin
      ready_hold_low = 1;
      wait_edges(40);
    end
    stop_feeding();
    #(real'($urandom_range(900)) / 1000.0);

    // A batch and a no-op build beat are presented as rst_n falls
    if (present_at_edges) begin
      t = $urandom_range(TABLES - 1);
      address = $urandom_range(BUCKETS - 1);
      build_queue.push_back(host.build_beat(t, address));
      present_build();
      probe_queue.push_back(random_batch(85));
      present_probe();
    end
    $display("rst_n for %0d cycles at edge %0d, %0d batches outstanding, result_ready %s", RESET_CYCLES,
             edge_index, pending.size(), hold_ready_low ? "held low" : "random");
    core_reset(RESET_CYCLES);

    // And again in the first cycle after release
    if (present_at_edges) begin
      for (t = 0; t < TABLES; t++) keys[t] = zero_key;
      host.set_bucket(0, 11'd0, make_entry(1'b1, host.attribute(), zero_key), make_entry(1'b0, '0, '0));
      build_queue.push_back(host.build_beat(0, 0));
      present_build();
      probe_queue.push_back(same_key_batch(keys));
      present_probe();
    end
    if (join_register) begin
      fork
        first_join_access("rst_n");
      join_none
    end
    wait_edges(10);
    ready_hold_low = 0;
  endtask

  task automatic test_reset_core();
    load_all_tables();
    zero_key = host.absent_key(0);
    ready_percent = 70;
    probe_gap_percent = 10;

    // JOIN is set away from f before each reset, so that its return to f shows
    start_feeding(85);
    if (join_register) write_join_checked(other_join());
    core_reset_in_traffic(1, 1);
    after_core_reset(1);

    start_feeding(85);
    if (join_register) write_join_checked(other_join());
    core_reset_in_traffic(0, 1);
    after_core_reset(0);

    // Reset while a table reload streams in; the beats rewrite the same contents
    $display("rst_n during a table reload");
    if (join_register) write_join_checked(other_join());
    load_table(2);
    wait_edges($urandom_range(100, 900));
    core_reset(RESET_CYCLES);
    if (join_register) first_join_access("rst_n");
    wait_builds();
    after_core_reset(0);

    // Reset with result_ready low and nothing else moving
    if (join_register) write_join_checked(other_join());
    send_random(40, 85);
    ready_hold_low = 1;
    wait_edges(200);
    core_reset(RESET_CYCLES);
    if (join_register) begin
      fork
        first_join_access("rst_n");
      join_none
    end
    wait_edges(20);
    ready_hold_low = 0;
    wait_status_ready();
    if (join_register) read_join_expect("JOIN after rst_n");
    check_counters(0);
    send_random(200, 85);
    wait_idle();
  endtask

  // A SEED or JOIN write waiting behind result_ready low is cut by presetn, and
  // an access of kind follow starts in the first cycle after release.
  task automatic cut_then_access(bit cut_join, string follow);
    int t;
    int i;
    logic [31:0] before_seed;
    logic [31:0] cut_seed;
    logic [3:0] cut_value;
    logic [3:0] later_join;
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit done;
    bit cut_error;
    bit cut_done;
    int unsigned batches_start;
    int unsigned batches_end;
    int unsigned rows_start;
    int unsigned rows_end;
    longint hold_start;
    string cut_name;
    batch_t batch;

    t = $urandom_range(TABLES - 1);
    i = $urandom_range(SEED_ROWS - 1);
    before_seed = host.seed[t][i] ^ nonzero_random();
    do cut_seed = host.seed[t][i] ^ nonzero_random(); while (cut_seed == before_seed);
    cut_value = 4'($urandom_range(14));
    do later_join = 4'($urandom_range(14)); while (later_join == cut_value);
    cut_name = cut_join ? $sformatf("JOIN %h", cut_value) : $sformatf("SEED[%0d][%0d]", t, i);

    // Set the registers apart from the values written later
    clear_counters();
    if (cut_join || follow == "JOIN") write_join_checked(ALL_INNER);
    if (!cut_join || follow == "SEED") write_seed_checked(t, i, before_seed);

    // Hold eight batches in flight
    ready_hold_low = 1;
    send_random(8, 85);
    hold_start = edge_index;
    while (probe_queue.size() > 0 || probe_valid) begin
      @(negedge clk);
      if (edge_index - hold_start > 400) begin
        fail($sformatf("only %0d of 8 batches taken with result_ready low", pending.size()));
        break;
      end
    end
    wait_edges(100);
    read_status(status);
    if (status[1] !== 1'b0) fail($sformatf("STATUS %h shows idle with %0d batches outstanding", status, pending.size()));

    // Cut the waiting write
    fork
      begin
        if (cut_join) join_write(cut_value, cut_error, cut_done);
        else seed_write(t, i, cut_seed, cut_error, cut_done);
      end
      begin
        wait (apb_busy);
        wait_edges(150);
        apb_reset(PRESET_CYCLES);
      end
    join
    if (cut_done) fail($sformatf("%s write completed while batches waited behind result_ready low", cut_name));

    // Start the access at once, and let the batches drain later
    batches_start = bench_batches;
    rows_start = bench_rows;
    fork
      begin
        case (follow)
          "SEED": seed_write(t, i, host.seed[t][i], error, done);
          "JOIN": join_write(later_join, error, done);
          "CLEAR": apb_write(CLEAR_ADDRESS, 32'h1, error, done);
          default: apb_read(BATCHES_ADDRESS, data, error, done);
        endcase
        batches_end = bench_batches;
        rows_end = bench_rows;
      end
      begin
        wait_edges(100);
        ready_hold_low = 0;
      end
    join
    $display("%s write cut by presetn (%s), then %s: %s after %0d wait states", cut_name,
             cut_done ? "completed" : "aborted", follow, done ? (error ? "pslverr" : "completed") : "no response",
             apb_last_waits);
    if (!done || error) fail($sformatf("%s after a %s write cut by presetn: done %b, pslverr %b", follow, cut_name, done, error));

    // Check that the access took effect
    case (follow)
      "JOIN": read_join_expect($sformatf("JOIN after a %s write cut by presetn and a write of %h", cut_name, later_join));
      "BATCHES": begin
        if (data < batches_start || data > batches_end) begin
          fail($sformatf("BATCHES read %0d after a %s write cut by presetn, bench counted %0d to %0d", data, cut_name,
                         batches_start, batches_end));
        end
      end
      default: ;
    endcase
    wait_idle();
    if (follow == "CLEAR") begin
      read_expect_range(BATCHES_ADDRESS, bench_batches - batches_end, bench_batches - batches_start,
                        $sformatf("BATCHES after a %s write cut by presetn and a CLEAR", cut_name));
      read_expect_range(ROWS_ADDRESS, bench_rows - rows_end, bench_rows - rows_start,
                        $sformatf("ROWS after a %s write cut by presetn and a CLEAR", cut_name));
    end

    // Rewrite JOIN before the next batch. A cut write may have landed or not,
    // and a fault found above must not spread to later cases.
    if (cut_join || follow == "JOIN") write_join_checked(ALL_INNER);

    // Probe keys that move with the seed row
    if (follow == "SEED") begin
      batch.row_base = $urandom();
      for (int u = 0; u < TABLES; u++) begin
        for (int r = 0; r < LANES; r++) begin
          if (u == t) batch.key[u][r] = moving_stored_key(t, host.seed[t][i] ^ before_seed, host.seed[t][i] ^ cut_seed);
          else batch.key[u][r] = host.stored_key(u);
        end
      end
      probe_queue.push_back(batch);
      wait_idle();
    end

    // Rewrite the seed row in the same way, then check a few batches
    if (!cut_join || follow == "SEED") write_seed_checked(t, i, host.seed[t][i]);
    send_random(8, 85);
    wait_idle();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit done;
    int t;
    int i;
    int accepted_before;
    int transfer_cycles;
    longint window_start;
    longint window_end;
    int unsigned low;
    int unsigned high;
    bit clear_error;
    bit clear_done;
    string follow_kinds [4] = '{"SEED", "JOIN", "CLEAR", "BATCHES"};
    load_all_tables();
    ready_percent = 80;
    probe_gap_percent = 10;
    clear_counters();

    // presetn alone: the core keeps its traffic and JOIN
    $display("presetn alone in traffic");
    if (join_register) write_join_checked(other_join());
    start_feeding(85);
    for (int n = 0; n < (join_register ? 6 : 3); n++) begin
      wait_edges($urandom_range(30, 200));
      accepted_before = batches_accepted;
      apb_reset(PRESET_CYCLES);
      if (batches_accepted == accepted_before) fail("no batch accepted while presetn was asserted");

      // An access in the first cycle after release
      if (n < 3) begin
        apb_read(STATUS_ADDRESS, data, error, done);
        if (!done || error) fail($sformatf("STATUS right after presetn: pslverr %b", error));
        apb_read(BATCHES_ADDRESS, data, error, done);
        $display("BATCHES right after presetn: %h, pslverr %b", data, error);
        if (done && error && data != 0) fail($sformatf("BATCHES read with pslverr returned %h", data));
      end else begin
        first_join_access("presetn");
      end
      wait_status_ready();
      if (join_register) read_join_expect("JOIN after presetn");
    end
    stop_feeding();
    check_counters(1);

    // Length of a seed write in traffic
    start_feeding(85);
    t = $urandom_range(TABLES - 1);
    i = $urandom_range(SEED_ROWS - 1);
    write_seed_checked(t, i, host.seed[t][i]);
    transfer_cycles = apb_last_waits + 2;
    $display("seed write takes %0d pclk cycles in traffic", transfer_cycles);

    // presetn in each cycle of a seed write; the write lands at most once
    for (int k = 0; k <= transfer_cycles; k++) begin
      t = $urandom_range(TABLES - 1);
      i = $urandom_range(SEED_ROWS - 1);
      fork
        begin
          seed_write(t, i, ~host.seed[t][i], error, done);
        end
        begin
          wait (apb_busy);
          wait (apb_psel);
          #(k * 10.0 + $urandom_range(9000) / 1000.0);
          apb_reset(PRESET_CYCLES);
        end
      join
      $display("seed write cut by presetn in cycle %0d: %s", k, done ? (error ? "pslverr" : "completed") : "aborted");
      wait_status_ready();
      write_seed_checked(t, i, host.seed[t][i]);
      wait_edges(50);
    end

    // presetn in each cycle of a JOIN write: JOIN then reads the old or the new value
    for (int k = 0; join_register && k <= transfer_cycles; k++) begin
      logic [3:0] value;
      value = epoch_join[epoch_ceiling % EPOCH_RING] ^ 4'($urandom_range(1, 15));
      fork
        join_write(value, error, done);
        begin
          wait (apb_busy);
          wait (apb_psel);
          #(k * 10.0 + $urandom_range(9000) / 1000.0);
          apb_reset(PRESET_CYCLES);
        end
      join
      $display("JOIN write cut by presetn in cycle %0d: %s", k, done ? (error ? "pslverr" : "completed") : "aborted");
      wait_status_ready();
      read_join_expect("JOIN after a write cut by presetn");
      write_join_checked(other_join());
      wait_edges(50);
    end
    stop_feeding();
    wait_idle();

    // presetn in each cycle of a CLEAR; a late second landing would show as too few batches
    for (int k = 0; k <= transfer_cycles; k++) begin
      clear_counters();
      start_feeding(85);
      wait_edges($urandom_range(20, 60));
      window_start = edge_index;
      fork
        apb_write(CLEAR_ADDRESS, 32'h1, clear_error, clear_done);
        begin
          wait (apb_busy);
          wait (apb_psel);
          #(k * 10.0 + $urandom_range(9000) / 1000.0);
          apb_reset(PRESET_CYCLES);
        end
      join
      wait_pclk(3);
      window_end = edge_index;
      wait_edges(150);
      stop_feeding();
      wait_idle();
      low = 0;
      high = 0;
      foreach (accept_edges[n]) begin
        if (accept_edges[n] > window_end) low++;
        if (accept_edges[n] >= window_start) high++;
      end
      wait_status_ready();
      apb_read(BATCHES_ADDRESS, data, error, done);
      $display("CLEAR cut by presetn in cycle %0d: %s, BATCHES %0d (bench %0d, landing window %0d to %0d)", k,
               clear_done ? (clear_error ? "pslverr" : "completed") : "aborted", data, bench_batches, low, high);
      if (!done || error) fail("BATCHES read failed after presetn");
      else if (!(data == bench_batches || (data >= low && data <= high))) begin
        fail($sformatf("BATCHES %0d after a CLEAR cut by presetn: not %0d and not within %0d to %0d", data,
                       bench_batches, low, high));
      end
    end

    // A waiting write cut by presetn, then each kind of clk-domain access right after release
    $display("presetn cutting a waiting write, then an access in the first cycle after release");
    ready_percent = 100;
    foreach (follow_kinds[k]) begin
      if (join_register || follow_kinds[k] != "JOIN") cut_then_access(0, follow_kinds[k]);
    end
    foreach (follow_kinds[k]) begin
      if (join_register) cut_then_access(1, follow_kinds[k]);
    end
    ready_percent = 80;
    clear_counters();
    send_random(100, 85);
    check_counters(1);
  endtask

  task automatic test_reset_crossing();
    int write_waits;
    bit read_error;
    bit read_done;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit done;
    int t;
    int i;
    int transfer_cycles;
    logic [31:0] value;
    load_all_tables();
    zero_key = host.absent_key(0);
    ready_percent = 80;
    probe_gap_percent = 10;
    send_random(200, 85);
    wait_idle();

    // Length of an idle seed write
    write_seed_checked(0, 0, host.seed[0][0]);
    transfer_cycles = apb_last_waits + 2;
    $display("seed write takes %0d pclk cycles", transfer_cycles);

    // rst_n at its minimum length from each cycle of a seed write, and once after it
    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      t = $urandom_range(TABLES - 1);
      i = $urandom_range(SEED_ROWS - 1);
      value = seed_moving_zero_key();
      fork
        begin
          seed_write(t, i, value, error, done);
          write_waits = apb_last_waits;
        end
        begin
          wait (apb_busy);
          wait (apb_psel);
          #(k * 10.0 + $urandom_range(9000) / 1000.0);
          core_reset(RESET_CYCLES);
          apb_read(BATCHES_ADDRESS, data, read_error, read_done);
          $display("BATCHES in the first cycle after rst_n: %h, pslverr %b", data, read_error);
          if (read_done && data != 0) fail($sformatf("BATCHES %h right after reset", data));
        end
      join
      $display("SEED[%0d][%0d] write with rst_n from cycle %0d: %s after %0d wait states", t, i, k,
               done ? (error ? "pslverr" : "completed") : "no response", write_waits);
      after_core_reset(k == 0, 0);
    end

    // rst_n from each cycle of a JOIN write: JOIN reads f after the reset
    for (int k = 0; join_register && k <= transfer_cycles + 1; k++) begin
      value = 32'(other_join());
      fork
        begin
          join_write(value, error, done);
          write_waits = apb_last_waits;
        end
        begin
          wait (apb_busy);
          wait (apb_psel);
          #(k * 10.0 + $urandom_range(9000) / 1000.0);
          core_reset(RESET_CYCLES);
          first_join_access("rst_n");
        end
      join
      $display("JOIN write of %h with rst_n from cycle %0d: %s after %0d wait states", value, k,
               done ? (error ? "pslverr" : "completed") : "no response", write_waits);
      after_core_reset(0, 0);
    end

    // Accesses while the core is held in reset get pslverr
    $display("APB accesses during a long core reset");
    send_random(20, 85);
    wait_edges(30);
    fork
      core_reset((join_register ? 6 : 4) * RESET_CYCLES);
      begin
        wait_pclk(5);
        read_status(status);
        if (status[0] !== 1'b0) fail($sformatf("STATUS %h early in a long core reset", status));
        apb_read(BATCHES_ADDRESS, data, error, done);
        if (!done || !error || data != 0) fail($sformatf("BATCHES read during reset gave %h, pslverr %b", data, error));
        if (apb_last_waits != 0) fail($sformatf("BATCHES read with STATUS.ready 0 took %0d wait states", apb_last_waits));
        t = $urandom_range(TABLES - 1);
        i = $urandom_range(SEED_ROWS - 1);
        seed_write(t, i, seed_moving_zero_key(), error, done);
        if (!done || !error) fail($sformatf("seed write during reset: pslverr %b", error));
        if (join_register) begin
          apb_read(JOIN_ADDRESS, data, error, done);
          if (!done || !error || data != 0) fail($sformatf("JOIN read during reset gave %h, pslverr %b", data, error));
          if (apb_last_waits != 0) fail($sformatf("JOIN read with STATUS.ready 0 took %0d wait states", apb_last_waits));
          join_write(32'(other_join()), error, done);
          if (!done || !error) fail($sformatf("JOIN write during reset: pslverr %b", error));
        end
        read_status(status);
        if (status[0] !== 1'b0) fail($sformatf("STATUS %h during reset", status));
      end
    join
    after_core_reset(0);
    send_random(100, 85);
    wait_idle();
  endtask

  task automatic test_reset_both();
    bit read_error;
    bit read_done;
    logic [31:0] data;
    bit error;
    bit done;
    int t;
    int i;
    load_all_tables();
    zero_key = host.absent_key(0);
    ready_percent = 75;
    probe_gap_percent = 10;
    for (int n = 0; n < (join_register ? 6 : 3); n++) begin
      start_feeding(85);
      if (join_register) write_join_checked(other_join());
      wait_edges($urandom_range(50, 150));
      t = $urandom_range(TABLES - 1);
      i = $urandom_range(SEED_ROWS - 1);
      fork
        seed_write(t, i, seed_moving_zero_key(), error, done);
        begin
          wait (apb_psel);
          #($urandom_range(30000) / 1000.0);
          stop_feeding();
          $display("both resets, order %0d, at edge %0d with %0d batches outstanding", n % 3, edge_index, pending.size());
          case (n % 3)
            0: fork
                 core_reset(RESET_CYCLES);
                 apb_reset(PRESET_CYCLES);
               join
            1: fork
                 core_reset(RESET_CYCLES);
                 begin
                   #10.0;
                   apb_reset(PRESET_CYCLES);
                 end
               join
            default: fork
                 begin
                   #3.0;
                   core_reset(RESET_CYCLES);
                 end
                 apb_reset(PRESET_CYCLES);
               join
          endcase

          // Accesses in the first cycle after release
          probe_queue.push_back(random_batch(85));
          present_probe();
          if (n < 3) begin
            apb_read(BATCHES_ADDRESS, data, read_error, read_done);
            $display("BATCHES after both resets: %h, pslverr %b", data, read_error);
            if (read_done && read_error && data != 0) fail($sformatf("BATCHES read with pslverr returned %h", data));
          end else begin
            first_join_access("both resets");
          end
        end
      join
      after_core_reset(n == 0);
      send_random(100, 85);
      wait_idle();
    end
  endtask

  task automatic test_edges();
    logic [31:0] key;
    logic [31:0] keys [TABLES];
    logic [10:0] address;
    batch_t batch;
    load_all_tables();
    ready_percent = 100;
    probe_gap_percent = 0;

    // Counts 0 and 8
    $display("counts 0 and 8");
    for (int n = 0; n < 20; n++) probe_queue.push_back(random_batch(100));
    for (int n = 0; n < 20; n++) probe_queue.push_back(random_batch(0));
    wait_idle();

    // Both entries hold the key: entry 0 wins
    $display("both entries of a bucket match");
    for (int t = 0; t < TABLES; t++) begin
      keys[t] = host.absent_key(t);
      address = host.hash(t, keys[t]);
      send_bucket(t, address, make_entry(1'b1, 24'h00_0001 + 24'(t), keys[t]), make_entry(1'b1, 24'hff_fff0 + 24'(t), keys[t]));
    end
    wait_builds();
    probe_queue.push_back(same_key_batch(keys));

    // A valid bit of 0 hides a matching key, and key 0 never matches an empty entry
    for (int t = 0; t < TABLES; t++) begin
      address = host.hash(t, keys[t]);
      send_bucket(t, address, make_entry(1'b0, 24'h123456, keys[t]), make_entry(1'b1, 24'hffffff, keys[t]));
    end
    wait_builds();
    probe_queue.push_back(same_key_batch(keys));
    send_bucket(1, host.hash(1, keys[1]), make_entry(1'b0, 24'h0, keys[1]), make_entry(1'b0, 24'h0, 32'h0));
    wait_builds();
    probe_queue.push_back(same_key_batch(keys));
    for (int t = 0; t < TABLES; t++) keys[t] = 32'h0;
    wait_builds();
    probe_queue.push_back(same_key_batch(keys));
    for (int t = 0; t < TABLES; t++) begin
      if (!host.is_present(t, 32'h0)) begin
        send_bucket(t, host.hash(t, 32'h0), make_entry(1'b0, 24'h0, 32'h0), make_entry(1'b1, 24'habcdef, 32'h0));
      end
    end
    wait_builds();
    probe_queue.push_back(same_key_batch(keys));
    for (int t = 0; t < TABLES; t++) keys[t] = 32'hffff_ffff;
    for (int t = 0; t < TABLES; t++) begin
      if (!host.is_present(t, keys[t])) begin
        send_bucket(t, host.hash(t, keys[t]), make_entry(1'b1, 24'hffffff, keys[t]), make_entry(1'b0, 24'h0, 32'h0));
      end
    end
    wait_builds();
    probe_queue.push_back(same_key_batch(keys));
    wait_idle();

    // Lanes sharing a key or a bank
    $display("lanes sharing keys and banks");
    for (int n = 0; n < 30; n++) begin
      batch = random_batch(90);
      for (int t = 0; t < TABLES; t++) begin
        batch.key[t][$urandom_range(LANES - 1)] = batch.key[t][$urandom_range(LANES - 1)];
        key = host.stored_key_in_bank(t, $urandom_range(7));
        batch.key[t][$urandom_range(LANES - 1)] = key;
        batch.key[t][$urandom_range(LANES - 1)] = host.stored_key_in_bank(t, int'(host.hash(t, key) & 11'h7));
      end
      probe_queue.push_back(batch);
    end
    for (int n = 0; n < 20; n++) probe_queue.push_back(one_bank_batch($urandom_range(7), 80));
    wait_idle();

    // The first and last buckets, and a table number bit above the field
    $display("first and last buckets, reserved bit set");
    for (int t = 0; t < TABLES; t++) begin
      keys[t] = host.key_for_bucket(t, 11'd0);
      send_bucket(t, 11'd0, make_entry(1'b1, 24'h000000, keys[t]), make_entry(1'b1, 24'hffffff, host.key_for_bucket(t, 11'd0)));
    end
    wait_builds();
    probe_queue.push_back(same_key_batch(keys));
    for (int t = 0; t < TABLES; t++) begin
      keys[t] = host.key_for_bucket(t, 11'h7ff);
      host.set_bucket(t, 11'h7ff, make_entry(1'b1, 24'h5a5a5a, host.key_for_bucket(t, 11'h7ff)), make_entry(1'b1, 24'ha5a5a5, keys[t]));
      build_queue.push_back(host.build_beat(t, 11'h7ff) | 128'(1) << 127);
    end
    wait_builds();
    probe_queue.push_back(same_key_batch(keys));
    wait_idle();

    // Row IDs wrap at 2^32
    $display("row IDs across 2^32");
    for (int n = 0; n < 8; n++) begin
      batch = random_batch(100);
      batch.row_base = 32'hffff_fff8 + 32'(n);
      probe_queue.push_back(batch);
    end
    wait_idle();
  endtask

  // Lanes that survive while an outer table misses, for the outer_join run
  function automatic int outer_misses_kept(batch_t batch, logic [3:0] inner);
    int kept;
    bit survive;
    bit outer_miss;
    kept = 0;
    for (int r = 0; r < LANES; r++) begin
      survive = 1;
      outer_miss = 0;
      for (int t = 0; t < TABLES; t++) begin
        if (!host.is_present(t, batch.key[t][r])) begin
          if (inner[t]) survive = 0;
          else outer_miss = 1;
        end
      end
      if (survive && outer_miss) kept++;
    end
    return kept;
  endfunction

  task automatic test_outer_join();
    logic [3:0] order [$];
    logic [3:0] inner;
    logic [31:0] key;
    logic [10:0] address;
    batch_t batch;
    int kept;
    real rate;
    if (!join_register) begin
      fail("the outer_join run needs the JOIN register");
      return;
    end
    load_all_tables();
    ready_percent = 100;
    probe_gap_percent = 0;
    read_expect(JOIN_ADDRESS, 32'hf, "JOIN after reset");

    // Every JOIN value, written with the engine idle: 0 and f first, the rest in random order
    $display("every JOIN value with the engine idle");
    for (int v = 1; v < 15; v++) order.push_back(4'(v));
    order.shuffle();
    order.push_front(4'hf);
    order.push_front(4'h0);
    clear_counters();
    kept = 0;
    foreach (order[n]) begin
      wait_idle();
      write_join_checked(($urandom() & 32'hffff_fff0) | 32'(order[n]));
      read_expect(JOIN_ADDRESS, 32'(order[n]), "JOIN read-back");
      ready_percent = n % 2 == 0 ? 100 : 60;
      for (int k = 0; k < 40; k++) begin
        batch = random_batch(70);
        kept += outer_misses_kept(batch, order[n]);
        probe_queue.push_back(batch);
      end
      wait_idle();
    end
    $display("%0d lanes kept with a key missing from an outer table", kept);
    if (kept == 0) fail("no lane was kept with a key missing from an outer table");
    check_counters(1);

    // An inner table may hold attribute 0; rewrite it before the table turns outer
    $display("attribute 0 in an inner table");
    write_join_checked(32'h1);
    key = host.absent_key(0);
    address = host.hash(0, key);
    send_bucket(0, address, make_entry(1'b1, 24'h0, key), make_entry(1'b0, '0, '0));
    wait_builds();
    for (int k = 0; k < 4; k++) begin
      batch = random_batch(50);
      for (int r = 0; r < LANES; r += 2) batch.key[0][r] = key;
      probe_queue.push_back(batch);
    end
    wait_idle();
    send_bucket(0, address, make_entry(1'b1, host.attribute(), key), make_entry(1'b0, '0, '0));
    wait_builds();

    // JOIN writes in traffic: a batch taken during a write may use either value
    $display("random JOIN values during traffic");
    ready_percent = 80;
    probe_gap_percent = 10;
    start_feeding(70);
    for (int n = 0; n < 8; n++) begin
      wait_edges($urandom_range(40, 150));
      inner = n == 0 ? 4'h0 : n == 1 ? 4'hf : 4'($urandom());
      write_join_checked(32'(inner));
    end
    wait_edges(100);
    stop_feeding();
    wait_idle();

    // Three-table workload: table 3 is left out, its column copies column 0
    $display("three-table stream of 2400 random batches at JOIN 7, column 3 a copy of column 0");
    write_join_checked(32'h7);
    read_expect(JOIN_ADDRESS, 32'h7, "JOIN before the workload");
    ready_percent = 100;
    probe_gap_percent = 0;
    accept_edges.delete();
    for (int n = 0; n < 2400; n++) begin
      batch = random_batch(80);
      for (int r = 0; r < LANES; r++) batch.key[3][r] = batch.key[0][r];
      probe_queue.push_back(batch);
    end
    wait_idle();
    rate = rows_per_cycle(200, 2200);
    $display("rows per cycle over batches 200 to 2200: %0.3f", rate);
    report_gaps(200, 2200);
    $display("FIGURE outer_rows_per_cycle %0.3f", rate);
    if (rate < 4.0) fail($sformatf("%0.3f rows per cycle at JOIN 7, below 4", rate));
  endtask

  // One bucket in each bank of each table, for the reorder-buffer run
  logic [10:0] bank_bucket [TABLES][8];

  function automatic batch_t banked_batch(int lane_bank [LANES], int hit_percent);
    batch_t batch;
    batch.row_base = $urandom();
    for (int t = 0; t < TABLES; t++) begin
      for (int r = 0; r < LANES; r++) begin
        if ($urandom_range(99) < hit_percent) batch.key[t][r] = host.stored_key_in_bank(t, lane_bank[r]);
        else batch.key[t][r] = host.key_for_bucket(t, bank_bucket[t][lane_bank[r]]);
      end
    end
    return batch;
  endfunction

  function automatic void shuffle_lanes(ref int lane_bank [LANES]);
    int other;
    int swap;
    for (int r = LANES - 1; r > 0; r--) begin
      other = $urandom_range(r);
      swap = lane_bank[r];
      lane_bank[r] = lane_bank[other];
      lane_bank[other] = swap;
    end
  endfunction

  task automatic test_reorder_full();
    logic [31:0] data;
    logic [31:0] key0;
    logic [31:0] key1;
    bit error;
    bit done;
    int window;
    int lane_bank [LANES];
    int slow_bank;
    int crowd_bank;
    int crowd;
    int spare [$];

    // Write only the buckets that the run probes, to keep it short
    $display("seeds and one bucket in each bank of each table");
    for (int t = 0; t < TABLES; t++) begin
      host.random_seeds(t);
      for (int b = 0; b < 8; b++) begin
        bank_bucket[t][b] = {8'($urandom()), 3'(b)};
        key0 = host.key_for_bucket(t, bank_bucket[t][b]);
        do key1 = host.key_for_bucket(t, bank_bucket[t][b]); while (key1 == key0);
        send_bucket(t, bank_bucket[t][b], make_entry(1'b1, host.attribute(), key0), make_entry(1'b1, host.attribute(), key1));
      end
    end
    fork
      write_all_seeds();
      wait_builds();
    join
    apb_read(CONFIG_ADDRESS, data, error, done);
    if (!done || error) fail($sformatf("CONFIG read failed (pslverr %b)", error));
    window = int'(data[7:0]);
    $display("probe window of %0d keys", window);
    ready_percent = 100;
    probe_gap_percent = 0;
    wait_idle();

    timing = new(window);
    timing_late = new(window, 0);
    timing_first = batches_accepted;
    timing_checked = 0;
    timing_later = 0;
    timing_on = 1;

    // A batch on one bank, seven conflict-free batches behind it, then a
    // batch that waits for a reorder-buffer slot with several keys on one bank
    for (int round = 0; round < 12; round++) begin
      slow_bank = $urandom_range(7);
      do crowd_bank = $urandom_range(7); while (crowd_bank == slow_bank);
      crowd = $urandom_range(3, 8);
      $display("round %0d: head batch on bank %0d, waiting batch with %0d keys on bank %0d", round, slow_bank, crowd, crowd_bank);
      foreach (lane_bank[r]) lane_bank[r] = slow_bank;
      probe_queue.push_back(banked_batch(lane_bank, 85));
      for (int n = 0; n < 7; n++) begin
        foreach (lane_bank[r]) lane_bank[r] = r;
        shuffle_lanes(lane_bank);
        probe_queue.push_back(banked_batch(lane_bank, 85));
      end
      spare.delete();
      for (int b = 0; b < 8; b++) if (b != slow_bank && b != crowd_bank) spare.push_back(b);
      spare.shuffle();
      foreach (lane_bank[r]) lane_bank[r] = r < crowd ? crowd_bank : spare[r - crowd];
      shuffle_lanes(lane_bank);
      probe_queue.push_back(banked_batch(lane_bank, 85));
      for (int n = 0; n < 2; n++) begin
        foreach (lane_bank[r]) lane_bank[r] = r;
        shuffle_lanes(lane_bank);
        probe_queue.push_back(banked_batch(lane_bank, 85));
      end

      // Start every other round from an empty engine
      if (round % 2 == 0) wait_idle();
    end
    wait_idle();
    timing_on = 0;

    $display("%0d result beats at the model's edge, %0d slot reuses at a retire edge over the four partitions",
             timing_checked, timing.reuses);
    $display("with each slot reused one edge after its retire, %0d of these beats would move", timing_later);
    if (timing_checked != batches_accepted - timing_first) begin
      fail($sformatf("%0d of %0d result beats compared with the timing model", timing_checked, batches_accepted - timing_first));
    end
    if (timing.reuses == 0) fail("the reorder buffer was never full when a batch waited");
    if (timing_later == 0) fail("no result beat depends on a slot reused at its retire edge");
  endtask

  // Watchdog
  initial begin : watchdog
    #400000;
    fail("watchdog: the test did not finish within 400 us");
    finish_bench();
  end

  initial begin
    errors = 0;
    finished = 0;
    edge_index = 0;
    pclk_index = 0;
    clocks_running = 0;
    outputs_checked = 0;
    core_ready_seen = 0;
    reset_edges = 0;
    release_edges = 0;
    last_accept_edge = -1;
    build_waiting = 0;
    last_progress_edge = 0;
    last_result_edge = 0;
    apb_checked = 0;
    apb_cut = 0;
    apb_busy = 0;
    apb_last_waits = 0;
    apb_setup_time = 0;
    apb_release_time = 0;
    apb_sampled_pready = 0;
    apb_sampled_pslverr = 0;
    apb_sampled_prdata = '0;
    batches_accepted = 0;
    builds_accepted = 0;
    results_checked = 0;
    bench_batches = 0;
    bench_rows = 0;
    bench_stalls = 0;
    foreach (rows_seen[n]) rows_seen[n] = 0;
    epoch_top = -1;
    reset_generation = 0;
    epoch_zero();
    feeding = 0;
    feed_hit_percent = 0;
    probe_taken = 0;
    build_taken = 0;
    last_latency = -1;
    timing_on = 0;
    timing_first = 0;
    timing_checked = 0;
    timing_later = 0;
    zero_key = '0;
    ready_percent = 100;
    ready_hold_low = 1;
    probe_gap_percent = 0;
    probe_valid = 0;
    probe_row_base = '0;
    for (int t = 0; t < TABLES; t++) probe_key[t] = '0;
    build_valid = 0;
    build_data = '0;
    result_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    presetn = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("join_register=%d", join_register)) join_register = 1;
    void'($urandom(seed));
    clk_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high;
    pclk_phase = real'($urandom_range(9999)) / 1000.0;
    model = new();
    host = new();
    host.reserve_zero_attr = join_register;
    $display("test %s, seed %0d, clk period %0.3f ns, pclk 10 ns from %0.3f ns", test_name, seed, period_ns, pclk_phase);
    if (!join_register) $display("JOIN left out, as in release 1.1");

    power_up();
    ready_hold_low = 0;
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "backpressure": test_backpressure();
      "build_order": test_build_order();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_crossing": test_reset_crossing();
      "reset_both": test_reset_both();
      "edges": test_edges();
      "reorder_full": test_reorder_full();
      "outer_join": test_outer_join();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    wait_edges(20);
    if (pending.size() != 0) fail($sformatf("%0d batches never returned", pending.size()));
    finish_bench();
  end

endmodule
