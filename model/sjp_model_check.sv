// Reference model against hand-worked cases
module sjp_model_check;
  import sjp_model_pkg::*;

  sjp_model model;
  batch_t batch;
  beat_t expected;
  beat_t actual;
  string path;
  string line;
  string word;
  int file;
  int line_number;
  int failures;
  int cases;
  int checks;
  int table_number;
  int index;
  int valid;
  int count;
  logic [31:0] value;
  logic [31:0] key;
  logic [31:0] attr3;
  logic [31:0] attr2;
  logic [31:0] attr1;
  logic [31:0] attr0;
  logic [31:0] address;
  logic [31:0] lane_key [8];

  function automatic void fail(string text);
    $display("MODEL FAIL %s:%0d %s", path, line_number, text);
    failures++;
  endfunction

  initial begin
    model = new();
    failures = 0;
    cases = 0;
    checks = 0;
    line_number = 0;
    batch.row_base = '0;
    expected.count = '0;
    expected.rows = '0;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/model_cases.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL FAIL cannot open %s", path);
      $finish;
    end
    $display("checking the model against %s", path);

    while ($fgets(line, file) != 0) begin
      line_number++;
      word = "";
      if ($sscanf(line, "%s", word) != 1 || word.len() == 0 || word.substr(0, 0) == "#") begin
        continue;
      end

      // Table and seed set-up
      if (word == "clear") begin
        model = new();
      end else if (word == "seed") begin
        if ($sscanf(line, "seed %d %d %h", table_number, index, value) != 3) fail("bad seed line");
        else model.write_seed(table_number, index, value);
      end else if (word == "join") begin
        if ($sscanf(line, "join %h", value) != 1) fail("bad join line");
        else model.write_join(value);
      end else if (word == "entry") begin
        if ($sscanf(line, "entry %d %h %d %d %h %h", table_number, address, index, valid, attr0, key) != 6) begin
          fail("bad entry line");
        end else begin
          model.entry[table_number][address[10:0]][index] = make_entry(valid[0], attr0[23:0], key);
        end

      // Hash checks
      end else if (word == "hash") begin
        if ($sscanf(line, "hash %d %h %h", table_number, key, address) != 3) begin
          fail("bad hash line");
        end else begin
          checks++;
          if (model.hash(table_number, key) != address[10:0]) begin
            fail($sformatf("hash of %h in table %0d is %h, expected %h", key, table_number,
                           model.hash(table_number, key), address[10:0]));
          end
        end

      // Batches and their results
      end else if (word == "batch") begin
        if ($sscanf(line, "batch %h", value) != 1) fail("bad batch line");
        batch.row_base = value;
        expected.count = '0;
        expected.rows = '0;
      end else if (word == "keys") begin
        if ($sscanf(line, "keys %d %h %h %h %h %h %h %h %h", table_number, lane_key[0], lane_key[1],
                    lane_key[2], lane_key[3], lane_key[4], lane_key[5], lane_key[6], lane_key[7]) != 9) begin
          fail("bad keys line");
        end else begin
          for (int r = 0; r < 8; r++) batch.key[table_number][r] = lane_key[r];
        end
      end else if (word == "expect") begin
        if ($sscanf(line, "expect %d", count) != 1) fail("bad expect line");
        expected.count = 4'(count);
      end else if (word == "row") begin
        if ($sscanf(line, "row %d %h %h %h %h %h", index, value, attr3, attr2, attr1, attr0) != 6) begin
          fail("bad row line");
        end else begin
          expected.rows[128*index +: 128] = {value, attr3[23:0], attr2[23:0], attr1[23:0], attr0[23:0]};
        end
      end else if (word == "end") begin
        cases++;
        actual = model.probe(batch);
        if (!beats_equal(actual, expected)) begin
          fail($sformatf("batch %h\n  expected %s\n  model    %s", batch.row_base,
                         beat_text(expected), beat_text(actual)));
        end else begin
          $display("batch %h: %s", batch.row_base, beat_text(actual));
        end
      end else begin
        fail($sformatf("unknown word %s", word));
      end
    end
    $fclose(file);

    if (cases == 0) fail("no batch was checked");
    $display("%0d batches and %0d hashes checked, %0d failures", cases, checks, failures);
    if (failures != 0) $fatal(1, "MODEL FAIL");
    $display("MODEL PASS");
    $finish;
  end
endmodule
