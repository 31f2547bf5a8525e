// Hash-probe partition
module sjp_partition
  import sjp_pkg::*;
(
  input  logic         clk,
  input  logic         reset_in,
  output logic         ready_out,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  input  logic         col_valid,
  input  logic [255:0] col_keys,
  output logic         col_credit,

  input  logic         wr_valid,
  input  logic [10:0]  wr_addr,
  input  logic [113:0] wr_bucket,

  output logic         res_valid,
  output logic [7:0]   res_hit,
  output logic [191:0] res_attr,
  input  logic         res_credit
);

  logic reset_sample;
  logic reset;

  logic [SEED_ROWS-1:0][KEY_BITS-1:0]   seed;

  logic                                 pop;
  logic                                 head_valid;
  logic [LANES*KEY_BITS-1:0]            head_keys;

  logic                                 hash_valid;
  logic [LANES-1:0][KEY_BITS-1:0]       hash_key;
  logic [LANES-1:0][ADDR_BITS-1:0]      hash_addr;

  logic                                 admit;
  logic                                 reorder_free;
  logic [REORDER_BITS-1:0]              reorder_tail;

  logic [BANKS-1:0]                     grant_valid;
  logic [BANKS-1:0][ROW_BITS-1:0]       grant_row;
  logic [BANKS-1:0][KEY_BITS-1:0]       grant_key;
  logic [BANKS-1:0][TAG_BITS-1:0]       grant_tag;

  logic [BANKS-1:0]                     write_bank;
  logic [1:0][ROW_BITS-1:0]             write_row;
  logic [1:0][2*ENTRY_BITS-1:0]         write_data;

  logic [BANKS-1:0]                     result_valid;
  logic [BANKS-1:0]                     result_hit;
  logic [BANKS-1:0][ATTR_BITS-1:0]      result_attr;
  logic [BANKS-1:0][TAG_BITS-1:0]       result_tag;

  logic                                 retire;
  logic                                 head_complete;
  logic [LANES-1:0]                     head_hit;
  logic [LANES-1:0][ATTR_BITS-1:0]      head_attr;

  // Register the reset, then hold ready low until the core has seen it drop
  always_ff @(posedge clk) begin
    reset_sample <= reset_in;
    reset <= reset_sample;
    ready_out <= ~(reset_sample | reset);
  end

  // Tie off the chains, which are stitched after synthesis
  assign scan_out = '0;

  sjp_p_config u_config (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .cfg_valid (cfg_valid),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .seed      (seed)
  );

  sjp_p_queue u_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .col_valid  (col_valid),
    .col_keys   (col_keys),
    .col_credit (col_credit),
    .pop        (pop),
    .head_valid (head_valid),
    .head_keys  (head_keys)
  );

  sjp_p_hash u_hash (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .seed       (seed),
    .head_valid (head_valid),
    .head_keys  (head_keys),
    .pop        (pop),
    .admit      (admit),
    .hash_valid (hash_valid),
    .hash_key   (hash_key),
    .hash_addr  (hash_addr)
  );

  sjp_p_window u_window (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .hash_valid   (hash_valid),
    .hash_key     (hash_key),
    .hash_addr    (hash_addr),
    .reorder_free (reorder_free),
    .reorder_tail (reorder_tail),
    .admit        (admit),
    .grant_valid  (grant_valid),
    .grant_row    (grant_row),
    .grant_key    (grant_key),
    .grant_tag    (grant_tag)
  );

  // Write buckets through one register per channel of four banks
  for (genvar c = 0; c < 2; c++) begin : g_channel
    sjp_p_write #(
      .CHANNEL (c)
    ) u_write (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .wr_valid   (wr_valid),
      .wr_addr    (wr_addr),
      .wr_bucket  (wr_bucket),
      .write_bank (write_bank[4*c +: 4]),
      .write_row  (write_row[c]),
      .write_data (write_data[c])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sjp_p_bank u_bank (
      .clk          (clk),
      .reset        (reset),
      .grant_valid  (grant_valid[b]),
      .grant_row    (grant_row[b]),
      .grant_key    (grant_key[b]),
      .grant_tag    (grant_tag[b]),
      .write_enable (write_bank[b]),
      .write_row    (write_row[b/4]),
      .write_data   (write_data[b/4]),
      .result_valid (result_valid[b]),
      .result_hit   (result_hit[b]),
      .result_attr  (result_attr[b]),
      .result_tag   (result_tag[b])
    );
  end

  sjp_p_reorder u_reorder (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .allocate      (admit),
    .tail_free     (reorder_free),
    .tail          (reorder_tail),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_attr   (result_attr),
    .result_tag    (result_tag),
    .retire        (retire),
    .head_complete (head_complete),
    .head_hit      (head_hit),
    .head_attr     (head_attr)
  );

  sjp_p_retire u_retire (
    .clk           (clk),
    .reset         (reset),
    .head_complete (head_complete),
    .head_hit      (head_hit),
    .head_attr     (head_attr),
    .retire        (retire),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_attr      (res_attr),
    .res_credit    (res_credit)
  );

endmodule
