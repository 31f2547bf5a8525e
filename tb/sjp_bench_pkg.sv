// Testbench host and scoreboard classes
package sjp_bench_pkg;
  import sjp_model_pkg::*;

  class sjp_host;
    logic [31:0] seed [TABLES][SEED_ROWS];
    logic [56:0] image [TABLES][BUCKETS][2];
    logic [31:0] unit_key [TABLES][SEED_ROWS];
    logic [31:0] stored [TABLES][$];
    logic [31:0] bank_keys [TABLES][8][$];
    int present [logic [33:0]];
    bit reserve_zero_attr;

    function new();
      reserve_zero_attr = 0;
      for (int t = 0; t < TABLES; t++) begin
        for (int i = 0; i < SEED_ROWS; i++) begin
          seed[t][i] = '0;
          unit_key[t][i] = '0;
        end
        clear_table(t);
      end
    endfunction

    function logic [10:0] hash(int t, logic [31:0] key);
      return h3(key, seed[t]);
    endfunction

    // Attribute 0 reads like a missing key in an outer table, so it is kept out while JOIN is in use
    function logic [23:0] attribute();
      logic [23:0] value;
      do value = 24'($urandom()); while (reserve_zero_attr && value == '0);
      return value;
    endfunction

    function bit is_present(int t, logic [31:0] key);
      return present.exists({t[1:0], key});
    endfunction

    // Find one key per address bit so that any bucket can be hit directly.
    // The hash is linear over GF(2), so keys combine by XOR.
    function bit solve_units(int t);
      logic [10:0] pivot [SEED_ROWS];
      logic [31:0] pivot_key [SEED_ROWS];
      bit have [SEED_ROWS];
      logic [10:0] vector;
      logic [31:0] key;
      int found;
      for (int i = 0; i < SEED_ROWS; i++) begin
        have[i] = 0;
        pivot[i] = '0;
        pivot_key[i] = '0;
      end
      found = 0;
      for (int attempt = 0; attempt < 2000 && found < SEED_ROWS; attempt++) begin
        key = $urandom();
        vector = hash(t, key);
        for (int bit_index = SEED_ROWS - 1; bit_index >= 0; bit_index--) begin
          if (vector[bit_index] && have[bit_index]) begin
            vector ^= pivot[bit_index];
            key ^= pivot_key[bit_index];
          end
        end
        for (int bit_index = SEED_ROWS - 1; bit_index >= 0; bit_index--) begin
          if (vector[bit_index]) begin
            pivot[bit_index] = vector;
            pivot_key[bit_index] = key;
            have[bit_index] = 1;
            found++;
            break;
          end
        end
      end
      if (found < SEED_ROWS) return 0;

      // Reduce to unit vectors
      for (int low = 0; low < SEED_ROWS; low++) begin
        for (int high = low + 1; high < SEED_ROWS; high++) begin
          if (pivot[high][low]) begin
            pivot[high] ^= pivot[low];
            pivot_key[high] ^= pivot_key[low];
          end
        end
      end
      for (int i = 0; i < SEED_ROWS; i++) begin
        unit_key[t][i] = pivot_key[i];
      end
      return 1;
    endfunction

    // Draw a seed matrix of full rank
    function void random_seeds(int t);
      do begin
        for (int i = 0; i < SEED_ROWS; i++) begin
          seed[t][i] = $urandom();
        end
      end while (!solve_units(t));
    endfunction

    function logic [31:0] key_for_bucket(int t, logic [10:0] address);
      logic [31:0] key;
      logic [10:0] delta;
      do begin
        key = $urandom();
        delta = hash(t, key) ^ address;
        for (int i = 0; i < SEED_ROWS; i++) begin
          if (delta[i]) key ^= unit_key[t][i];
        end
      end while (is_present(t, key));
      return key;
    endfunction

    function logic [31:0] absent_key(int t);
      logic [31:0] key;
      do key = $urandom(); while (is_present(t, key));
      return key;
    endfunction

    function logic [31:0] absent_key_in_bank(int t, int bank);
      logic [10:0] address;
      address = 11'($urandom());
      address[2:0] = 3'(bank);
      return key_for_bucket(t, address);
    endfunction

    function logic [31:0] stored_key(int t);
      return stored[t][$urandom_range(stored[t].size() - 1)];
    endfunction

    function logic [31:0] stored_key_in_bank(int t, int bank);
      return bank_keys[t][bank][$urandom_range(bank_keys[t][bank].size() - 1)];
    endfunction

    // Table contents
    function void clear_table(int t);
      for (int b = 0; b < BUCKETS; b++) begin
        image[t][b][0] = '0;
        image[t][b][1] = '0;
      end
      for (int k = 0; k < stored[t].size(); k++) present.delete({t[1:0], stored[t][k]});
      stored[t].delete();
      for (int bank = 0; bank < 8; bank++) bank_keys[t][bank].delete();
    endfunction

    function void index_banks(int t);
      for (int bank = 0; bank < 8; bank++) bank_keys[t][bank].delete();
      for (int k = 0; k < stored[t].size(); k++) begin
        bank_keys[t][hash(t, stored[t][k]) & 11'h7].push_back(stored[t][k]);
      end
    endfunction

    function bit insert(int t, logic [31:0] key, logic [23:0] attr);
      logic [10:0] address;
      address = hash(t, key);
      if (is_present(t, key)) return 0;
      for (int e = 0; e < 2; e++) begin
        if (!image[t][address][e][56]) begin
          image[t][address][e] = make_entry(1'b1, attr, key);
          stored[t].push_back(key);
          present[{t[1:0], key}] = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    // Random keys until the table holds count entries; keys whose bucket is full stay with the host
    function void fill_random(int t, int count);
      clear_table(t);
      while (stored[t].size() < count) begin
        void'(insert(t, absent_key(t), attribute()));
      end
      index_banks(t);
    endfunction

    function void fill_full(int t);
      clear_table(t);
      for (int b = 0; b < BUCKETS; b++) begin
        void'(insert(t, key_for_bucket(t, 11'(b)), attribute()));
        void'(insert(t, key_for_bucket(t, 11'(b)), attribute()));
      end
      index_banks(t);
    endfunction

    function void set_bucket(int t, logic [10:0] address, logic [56:0] entry0, logic [56:0] entry1);
      for (int e = 0; e < 2; e++) begin
        if (image[t][address][e][56]) begin
          present.delete({t[1:0], image[t][address][e][31:0]});
          for (int k = 0; k < stored[t].size(); k++) begin
            if (stored[t][k] == image[t][address][e][31:0]) begin
              stored[t].delete(k);
              break;
            end
          end
        end
      end
      image[t][address][0] = entry0;
      image[t][address][1] = entry1;
      for (int e = 0; e < 2; e++) begin
        if (image[t][address][e][56] && !is_present(t, image[t][address][e][31:0])) begin
          present[{t[1:0], image[t][address][e][31:0]}] = 1;
          stored[t].push_back(image[t][address][e][31:0]);
        end
      end
      index_banks(t);
    endfunction

    function logic [127:0] build_beat(int t, int address);
      return make_build(t, 11'(address), image[t][address][0], image[t][address][1]);
    endfunction
  endclass

  // One accepted batch and its result under each seed set it may have been hashed with
  class sjp_expectation;
    int id;
    longint accept_edge;
    longint first_valid_edge;
    batch_t batch;
    int epoch [$];
    beat_t beat [$];

    function new(int id, longint accept_edge, batch_t batch);
      this.id = id;
      this.accept_edge = accept_edge;
      this.first_valid_edge = -1;
      this.batch = batch;
    endfunction

    function void drop_epoch(int e);
      for (int k = epoch.size() - 1; k >= 0; k--) begin
        if (epoch[k] == e) begin
          epoch.delete(k);
          beat.delete(k);
        end
      end
    endfunction
  endclass

endpackage
