// Probe engine reference model
package sjp_model_pkg;

  localparam int TABLES = 4;
  localparam int LANES = 8;
  localparam int SEED_ROWS = 11;
  localparam int BUCKETS = 2048;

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

    function new();
      clear_seeds();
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

    // Mask AND and compaction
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
          survive &= hit;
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

endpackage
