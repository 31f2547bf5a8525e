// Probe engine reference model
package sjp_model_pkg;

  localparam int TABLES = 4;
  localparam int LANES = 8;
  localparam int SEED_ROWS = 11;
  localparam int BUCKETS = 2048;
  localparam logic [3:0] ALL_INNER = 4'hf;

  typedef logic [31:0] seed_set_t [TABLES][SEED_ROWS];

  typedef struct {
    logic [31:0] row_base;
    logic [31:0] key [TABLES][LANES];
  } batch_t;

  typedef struct {
    logic [3:0]    count;
    logic [1023:0] rows;
  } beat_t;

  // Entry fields
  function automatic logic [56:0] make_entry(logic valid, logic [23:0] attr, logic [31:0] key);
    return {valid, attr, key};
  endfunction

  // Build beat layout
  function automatic logic [127:0] make_build(int table_number, logic [10:0] address,
                                              logic [56:0] entry0, logic [56:0] entry1);
    logic [127:0] data;
    data = '0;
    data[56:0] = entry0;
    data[113:57] = entry1;
    data[124:114] = address;
    data[126:125] = table_number[1:0];
    return data;
  endfunction

  // H3 bucket address
  function automatic logic [10:0] h3(logic [31:0] key, logic [31:0] seed_rows [SEED_ROWS]);
    logic [10:0] address;
    for (int i = 0; i < SEED_ROWS; i++) begin
      address[i] = ^(key & seed_rows[i]);
    end
    return address;
  endfunction

  function automatic logic [255:0] batch_column(batch_t batch, int table_number);
    logic [255:0] column;
    for (int r = 0; r < LANES; r++) begin
      column[32*r +: 32] = batch.key[table_number][r];
    end
    return column;
  endfunction

  function automatic bit beats_equal(beat_t a, beat_t b);
    return a.count == b.count && a.rows == b.rows;
  endfunction

  function automatic string beat_text(beat_t beat);
    string text;
    text = $sformatf("count %0d", beat.count);
    for (int j = 0; j < LANES; j++) begin
      if (beat.rows[128*j +: 128] != '0) begin
        text = {text, $sformatf(" [%0d]%h", j, beat.rows[128*j +: 128])};
      end
    end
    return text;
  endfunction

  class sjp_model;
    logic [31:0] seed [TABLES][SEED_ROWS];
    logic [56:0] entry [TABLES][BUCKETS][2];
    logic [3:0] inner_tables;
    int reserved_hits;

    function new();
      clear_seeds();
      inner_tables = ALL_INNER;
      reserved_hits = 0;
      for (int t = 0; t < TABLES; t++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          entry[t][b][0] = '0;
          entry[t][b][1] = '0;
        end
      end
    endfunction

    // Seed registers
    function void clear_seeds();
      for (int t = 0; t < TABLES; t++) begin
        for (int i = 0; i < SEED_ROWS; i++) begin
          seed[t][i] = '0;
        end
      end
    endfunction

    function void write_seed(int table_number, int row, logic [31:0] value);
      seed[table_number][row] = value;
    endfunction

    function void get_seeds(output seed_set_t seeds);
      seeds = seed;
    endfunction

    function void set_seeds(seed_set_t seeds);
      seed = seeds;
    endfunction

    // JOIN register, bits [31:4] ignored
    function void write_join(logic [31:0] value);
      inner_tables = value[3:0];
    endfunction

    function logic [10:0] hash(int table_number, logic [31:0] key);
      return h3(key, seed[table_number]);
    endfunction

    // Table images
    function void build(logic [127:0] data);
      int table_number;
      int address;
      table_number = int'(data[126:125]);
      address = int'(data[124:114]);
      entry[table_number][address][0] = data[56:0];
      entry[table_number][address][1] = data[113:57];
    endfunction

    // Bucket compare, entry 0 first
    function void lookup(int table_number, logic [31:0] key, output bit hit, output logic [23:0] attr);
      int address;
      logic [56:0] candidate;
      address = int'(hash(table_number, key));
      hit = 0;
      attr = '0;
      for (int e = 1; e >= 0; e--) begin
        candidate = entry[table_number][address][e];
        if (candidate[56] && candidate[31:0] == key) begin
          hit = 1;
          attr = candidate[55:32];
        end
      end
    endfunction

    // Mask AND over the inner tables, then compaction
    function beat_t probe(batch_t batch);
      beat_t beat;
      bit hit;
      bit survive;
      logic [23:0] attr [TABLES];
      logic [31:0] row_id;
      int slot;
      beat.rows = '0;
      slot = 0;
      for (int j = 0; j < LANES; j++) begin
        survive = 1;
        for (int t = 0; t < TABLES; t++) begin
          lookup(t, batch.key[t][j], hit, attr[t]);
          if (inner_tables[t] && !hit) survive = 0;

          // Count outer hits on attribute 0, which cannot be told from a missing key
          if (!inner_tables[t] && hit && attr[t] == '0) reserved_hits++;
        end
        if (survive) begin
          row_id = batch.row_base + 32'(j);
          beat.rows[128*slot +: 128] = {row_id, attr[3], attr[2], attr[1], attr[0]};
          slot++;
        end
      end
      beat.count = 4'(slot);
      return beat;
    endfunction
  endclass

  localparam int BANKS = 8;
  localparam int REORDER_SLOTS = 8;
  localparam int RESULT_CREDITS = 6;

  // Result edges while result_ready stays at 1
  class sjp_timing;
    int window_keys;
    bit reuse_at_retire;
    int reuses;

    // Batches, indexed by id, with one entry per partition
    longint taken [$];
    logic [2:0] bank [$][TABLES][LANES];
    int granted [$][TABLES];
    longint written [$][TABLES];
    longint retired [$][TABLES];
    longint beat_edges [$];

    // Partition state
    int queue [TABLES][$];
    int hash_batch [TABLES];
    longint hash_loaded [TABLES];
    int bank_wait [TABLES][BANKS][$];
    longint bank_ready [TABLES][BANKS][$];
    int buffer [TABLES][$];
    int credits [TABLES];
    longint credit_back [TABLES][$];

    // Result FIFOs
    int fifo [TABLES][$];

    function new(int window_keys, bit reuse_at_retire = 1);
      this.window_keys = window_keys;
      this.reuse_at_retire = reuse_at_retire;
      reuses = 0;
      for (int t = 0; t < TABLES; t++) begin
        hash_batch[t] = -1;
        hash_loaded[t] = 0;
        credits[t] = RESULT_CREDITS;
      end
    endfunction

    function void take(longint edge_number, logic [2:0] lane_bank [TABLES][LANES]);
      int id;
      id = taken.size();
      taken.push_back(edge_number);
      bank.push_back(lane_bank);
      granted.push_back('{default: 0});
      written.push_back('{default: 0});
      retired.push_back('{default: -1});
      for (int t = 0; t < TABLES; t++) queue[t].push_back(id);
    endfunction

    function int pending_keys(int t);
      int count;
      count = 0;
      for (int b = 0; b < BANKS; b++) count += bank_wait[t][b].size();
      return count;
    endfunction

    // One partition at one edge
    function void step_partition(int t, longint edge_number);
      int id;
      int held;
      bit retire;

      // Grant each bank to its oldest waiting key
      for (int b = 0; b < BANKS; b++) begin
        if (bank_wait[t][b].size() > 0 && bank_ready[t][b][0] <= edge_number) begin
          id = bank_wait[t][b].pop_front();
          void'(bank_ready[t][b].pop_front());
          granted[id][t]++;
          if (edge_number + 4 > written[id][t]) written[id][t] = edge_number + 4;
        end
      end

      // Retire the head batch once all its lanes are written, on a credit
      while (credit_back[t].size() > 0 && credit_back[t][0] <= edge_number) begin
        void'(credit_back[t].pop_front());
        credits[t]++;
      end
      held = buffer[t].size();
      retire = 0;
      if (held > 0) begin
        id = buffer[t][0];
        if (granted[id][t] == LANES && written[id][t] < edge_number && credits[t] > 0) begin
          void'(buffer[t].pop_front());
          credits[t]--;
          retired[id][t] = edge_number;
          fifo[t].push_back(id);
          retire = 1;
        end
      end

      // Admit the hash register into the window
      if (hash_batch[t] >= 0 && hash_loaded[t] < edge_number
          && pending_keys(t) <= window_keys - LANES
          && (held < REORDER_SLOTS || (retire && reuse_at_retire))) begin
        id = hash_batch[t];
        if (held == REORDER_SLOTS) reuses++;
        for (int r = 0; r < LANES; r++) begin
          bank_wait[t][bank[id][t][r]].push_back(id);
          bank_ready[t][bank[id][t][r]].push_back(edge_number + 1);
        end
        buffer[t].push_back(id);
        hash_batch[t] = -1;
      end

      // Load the hash register from the input queue
      if (hash_batch[t] < 0 && queue[t].size() > 0 && taken[queue[t][0]] + 2 < edge_number) begin
        hash_batch[t] = queue[t].pop_front();
        hash_loaded[t] = edge_number;
      end
    endfunction

    // Pop the result FIFOs together, then step every partition
    function void step(longint edge_number);
      bit ready;
      ready = 1;
      for (int t = 0; t < TABLES; t++) begin
        if (fifo[t].size() == 0 || retired[fifo[t][0]][t] + 2 >= edge_number) ready = 0;
      end
      if (ready) begin
        for (int t = 0; t < TABLES; t++) begin
          void'(fifo[t].pop_front());
          credit_back[t].push_back(edge_number + 2);
        end
        beat_edges.push_back(edge_number + 2);
      end
      for (int t = 0; t < TABLES; t++) step_partition(t, edge_number);
    endfunction
  endclass

endpackage
