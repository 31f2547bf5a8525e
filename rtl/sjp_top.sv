// Star-join probe engine
module sjp_top
  import sjp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          probe_valid,
  output logic          probe_ready,
  input  logic [31:0]   probe_row_base,
  input  logic [255:0]  probe_key0,
  input  logic [255:0]  probe_key1,
  input  logic [255:0]  probe_key2,
  input  logic [255:0]  probe_key3,

  input  logic          build_valid,
  output logic          build_ready,
  input  logic [127:0]  build_data,

  output logic          result_valid,
  input  logic          result_ready,
  output logic [3:0]    result_count,
  output logic [1023:0] result_rows,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic [20:0]   scan_in,
  output logic [20:0]   scan_out
);

  logic          reset_core;
  logic          engine_ready;
  logic [3:0]    partition_ready;

  logic          batch_valid;
  logic [31:0]   batch_base;
  logic [255:0]  batch_key [4];
  logic [3:0]    write_valid;
  logic [10:0]   write_addr;
  logic [113:0]  write_bucket;
  logic          in_flight_zero;
  logic          idle;
  logic          stall;
  logic [3:0]    column_credit;

  logic          seed_hold;
  logic [3:0]    config_valid;
  logic [3:0]    config_addr;
  logic [31:0]   config_data;

  logic          reset_in   [4];
  logic          ready_out  [4];
  logic          col_valid  [4];
  logic [255:0]  col_keys   [4];
  logic          col_credit [4];
  logic          wr_valid   [4];
  logic [10:0]   wr_addr    [4];
  logic [113:0]  wr_bucket  [4];
  logic          cfg_valid  [4];
  logic [3:0]    cfg_addr   [4];
  logic [31:0]   cfg_data   [4];
  logic          res_valid  [4];
  logic [7:0]    res_hit    [4];
  logic [191:0]  res_attr   [4];
  logic          res_credit [4];

  logic [3:0]    result_write;
  logic [7:0]    result_hit  [4];
  logic [191:0]  result_attr [4];
  logic [3:0]    fifo_not_empty;
  logic [7:0]    head_hit  [4];
  logic [191:0]  head_attr [4];
  logic [31:0]   head_base;

  logic          pop;
  logic          popped;
  logic          advance;
  logic          combine_valid;
  logic [7:0]    combine_mask;
  logic [7:1]    combine_shift_one;
  logic [7:2]    combine_shift_two;
  logic [7:4]    combine_shift_four;
  logic [3:0]    combine_count;
  logic [191:0]  combine_attr [4];
  logic [31:0]   combine_base;
  logic          shift_valid;
  logic [3:0]    shift_count;
  logic [1023:0] shift_rows;
  logic [3:0]    rows_sent;

  logic          request;
  logic          command_seed;
  logic          command_clear;
  logic          command_join;
  logic [3:0]    join_inner;
  logic [1:0]    command_read;
  logic [1:0]    command_table;
  logic [3:0]    command_row;
  logic [31:0]   command_data;
  logic          acknowledge;
  logic [31:0]   read_data;
  logic          counter_clear;
  logic [31:0]   batches;
  logic [31:0]   rows;
  logic [31:0]   stalls;

  // Core reset and ready flag
  sjp_s_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_ready (partition_ready),
    .reset_core      (reset_core),
    .engine_ready    (engine_ready)
  );

  // Ingress at the south end
  sjp_s_ingress u_ingress (
    .clk            (clk),
    .reset          (reset_core),
    .engine_ready   (engine_ready),
    .probe_valid    (probe_valid),
    .probe_ready    (probe_ready),
    .probe_row_base (probe_row_base),
    .probe_key0     (probe_key0),
    .probe_key1     (probe_key1),
    .probe_key2     (probe_key2),
    .probe_key3     (probe_key3),
    .build_valid    (build_valid),
    .build_ready    (build_ready),
    .build_data     (build_data),
    .seed_hold      (seed_hold),
    .column_credit  (column_credit),
    .batch_popped   (popped),
    .batch_valid    (batch_valid),
    .batch_base     (batch_base),
    .batch_key0     (batch_key[0]),
    .batch_key1     (batch_key[1]),
    .batch_key2     (batch_key[2]),
    .batch_key3     (batch_key[3]),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_bucket   (write_bucket),
    .in_flight_zero (in_flight_zero),
    .idle           (idle),
    .stall          (stall)
  );

  // Partition 0 and its boundary registers
  sjp_s_boundary u_boundary0 (
    .clk             (clk),
    .reset_core      (reset_core),
    .batch_valid     (batch_valid),
    .batch_keys      (batch_key[0]),
    .write_valid     (write_valid[0]),
    .write_addr      (write_addr),
    .write_bucket    (write_bucket),
    .config_valid    (config_valid[0]),
    .config_addr     (config_addr),
    .config_data     (config_data),
    .batch_popped    (popped),
    .partition_ready (partition_ready[0]),
    .column_credit   (column_credit[0]),
    .result_valid    (result_write[0]),
    .result_hit      (result_hit[0]),
    .result_attr     (result_attr[0]),
    .reset_in        (reset_in[0]),
    .ready_out       (ready_out[0]),
    .col_valid       (col_valid[0]),
    .col_keys        (col_keys[0]),
    .col_credit      (col_credit[0]),
    .wr_valid        (wr_valid[0]),
    .wr_addr         (wr_addr[0]),
    .wr_bucket       (wr_bucket[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_addr        (cfg_addr[0]),
    .cfg_data        (cfg_data[0]),
    .res_valid       (res_valid[0]),
    .res_hit         (res_hit[0]),
    .res_attr        (res_attr[0]),
    .res_credit      (res_credit[0])
  );

  sjp_partition u_partition0 (
    .clk        (clk),
    .reset_in   (reset_in[0]),
    .ready_out  (ready_out[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .col_valid  (col_valid[0]),
    .col_keys   (col_keys[0]),
    .col_credit (col_credit[0]),
    .wr_valid   (wr_valid[0]),
    .wr_addr    (wr_addr[0]),
    .wr_bucket  (wr_bucket[0]),
    .res_valid  (res_valid[0]),
    .res_hit    (res_hit[0]),
    .res_attr   (res_attr[0]),
    .res_credit (res_credit[0])
  );

  // Partition 1 and its boundary registers
  sjp_s_boundary u_boundary1 (
    .clk             (clk),
    .reset_core      (reset_core),
    .batch_valid     (batch_valid),
    .batch_keys      (batch_key[1]),
    .write_valid     (write_valid[1]),
    .write_addr      (write_addr),
    .write_bucket    (write_bucket),
    .config_valid    (config_valid[1]),
    .config_addr     (config_addr),
    .config_data     (config_data),
    .batch_popped    (popped),
    .partition_ready (partition_ready[1]),
    .column_credit   (column_credit[1]),
    .result_valid    (result_write[1]),
    .result_hit      (result_hit[1]),
    .result_attr     (result_attr[1]),
    .reset_in        (reset_in[1]),
    .ready_out       (ready_out[1]),
    .col_valid       (col_valid[1]),
    .col_keys        (col_keys[1]),
    .col_credit      (col_credit[1]),
    .wr_valid        (wr_valid[1]),
    .wr_addr         (wr_addr[1]),
    .wr_bucket       (wr_bucket[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_addr        (cfg_addr[1]),
    .cfg_data        (cfg_data[1]),
    .res_valid       (res_valid[1]),
    .res_hit         (res_hit[1]),
    .res_attr        (res_attr[1]),
    .res_credit      (res_credit[1])
  );

  sjp_partition u_partition1 (
    .clk        (clk),
    .reset_in   (reset_in[1]),
    .ready_out  (ready_out[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .col_valid  (col_valid[1]),
    .col_keys   (col_keys[1]),
    .col_credit (col_credit[1]),
    .wr_valid   (wr_valid[1]),
    .wr_addr    (wr_addr[1]),
    .wr_bucket  (wr_bucket[1]),
    .res_valid  (res_valid[1]),
    .res_hit    (res_hit[1]),
    .res_attr   (res_attr[1]),
    .res_credit (res_credit[1])
  );

  // Partition 2 and its boundary registers
  sjp_s_boundary u_boundary2 (
    .clk             (clk),
    .reset_core      (reset_core),
    .batch_valid     (batch_valid),
    .batch_keys      (batch_key[2]),
    .write_valid     (write_valid[2]),
    .write_addr      (write_addr),
    .write_bucket    (write_bucket),
    .config_valid    (config_valid[2]),
    .config_addr     (config_addr),
    .config_data     (config_data),
    .batch_popped    (popped),
    .partition_ready (partition_ready[2]),
    .column_credit   (column_credit[2]),
    .result_valid    (result_write[2]),
    .result_hit      (result_hit[2]),
    .result_attr     (result_attr[2]),
    .reset_in        (reset_in[2]),
    .ready_out       (ready_out[2]),
    .col_valid       (col_valid[2]),
    .col_keys        (col_keys[2]),
    .col_credit      (col_credit[2]),
    .wr_valid        (wr_valid[2]),
    .wr_addr         (wr_addr[2]),
    .wr_bucket       (wr_bucket[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_addr        (cfg_addr[2]),
    .cfg_data        (cfg_data[2]),
    .res_valid       (res_valid[2]),
    .res_hit         (res_hit[2]),
    .res_attr        (res_attr[2]),
    .res_credit      (res_credit[2])
  );

  sjp_partition u_partition2 (
    .clk        (clk),
    .reset_in   (reset_in[2]),
    .ready_out  (ready_out[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .col_valid  (col_valid[2]),
    .col_keys   (col_keys[2]),
    .col_credit (col_credit[2]),
    .wr_valid   (wr_valid[2]),
    .wr_addr    (wr_addr[2]),
    .wr_bucket  (wr_bucket[2]),
    .res_valid  (res_valid[2]),
    .res_hit    (res_hit[2]),
    .res_attr   (res_attr[2]),
    .res_credit (res_credit[2])
  );

  // Partition 3 and its boundary registers
  sjp_s_boundary u_boundary3 (
    .clk             (clk),
    .reset_core      (reset_core),
    .batch_valid     (batch_valid),
    .batch_keys      (batch_key[3]),
    .write_valid     (write_valid[3]),
    .write_addr      (write_addr),
    .write_bucket    (write_bucket),
    .config_valid    (config_valid[3]),
    .config_addr     (config_addr),
    .config_data     (config_data),
    .batch_popped    (popped),
    .partition_ready (partition_ready[3]),
    .column_credit   (column_credit[3]),
    .result_valid    (result_write[3]),
    .result_hit      (result_hit[3]),
    .result_attr     (result_attr[3]),
    .reset_in        (reset_in[3]),
    .ready_out       (ready_out[3]),
    .col_valid       (col_valid[3]),
    .col_keys        (col_keys[3]),
    .col_credit      (col_credit[3]),
    .wr_valid        (wr_valid[3]),
    .wr_addr         (wr_addr[3]),
    .wr_bucket       (wr_bucket[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_addr        (cfg_addr[3]),
    .cfg_data        (cfg_data[3]),
    .res_valid       (res_valid[3]),
    .res_hit         (res_hit[3]),
    .res_attr        (res_attr[3]),
    .res_credit      (res_credit[3])
  );

  sjp_partition u_partition3 (
    .clk        (clk),
    .reset_in   (reset_in[3]),
    .ready_out  (ready_out[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .col_valid  (col_valid[3]),
    .col_keys   (col_keys[3]),
    .col_credit (col_credit[3]),
    .wr_valid   (wr_valid[3]),
    .wr_addr    (wr_addr[3]),
    .wr_bucket  (wr_bucket[3]),
    .res_valid  (res_valid[3]),
    .res_hit    (res_hit[3]),
    .res_attr   (res_attr[3]),
    .res_credit (res_credit[3])
  );

  // Row bases and result FIFOs at the north end
  sjp_s_row_fifo u_row_fifo (
    .clk         (clk),
    .reset       (reset_core),
    .scan_en     (scan_en),
    .batch_valid (batch_valid),
    .batch_base  (batch_base),
    .pop         (pop),
    .head_base   (head_base)
  );

  sjp_s_result_fifo u_result_fifo0 (
    .clk         (clk),
    .reset       (reset_core),
    .scan_en     (scan_en),
    .write_valid (result_write[0]),
    .write_hit   (result_hit[0]),
    .write_attr  (result_attr[0]),
    .pop         (pop),
    .not_empty   (fifo_not_empty[0]),
    .head_hit    (head_hit[0]),
    .head_attr   (head_attr[0])
  );

  sjp_s_result_fifo u_result_fifo1 (
    .clk         (clk),
    .reset       (reset_core),
    .scan_en     (scan_en),
    .write_valid (result_write[1]),
    .write_hit   (result_hit[1]),
    .write_attr  (result_attr[1]),
    .pop         (pop),
    .not_empty   (fifo_not_empty[1]),
    .head_hit    (head_hit[1]),
    .head_attr   (head_attr[1])
  );

  sjp_s_result_fifo u_result_fifo2 (
    .clk         (clk),
    .reset       (reset_core),
    .scan_en     (scan_en),
    .write_valid (result_write[2]),
    .write_hit   (result_hit[2]),
    .write_attr  (result_attr[2]),
    .pop         (pop),
    .not_empty   (fifo_not_empty[2]),
    .head_hit    (head_hit[2]),
    .head_attr   (head_attr[2])
  );

  sjp_s_result_fifo u_result_fifo3 (
    .clk         (clk),
    .reset       (reset_core),
    .scan_en     (scan_en),
    .write_valid (result_write[3]),
    .write_hit   (result_hit[3]),
    .write_attr  (result_attr[3]),
    .pop         (pop),
    .not_empty   (fifo_not_empty[3]),
    .head_hit    (head_hit[3]),
    .head_attr   (head_attr[3])
  );

  // Compaction and egress
  sjp_s_combine u_combine (
    .clk              (clk),
    .reset            (reset_core),
    .scan_en          (scan_en),
    .advance          (advance),
    .fifo_not_empty   (fifo_not_empty),
    .join_inner       (join_inner),
    .head_hit0        (head_hit[0]),
    .head_hit1        (head_hit[1]),
    .head_hit2        (head_hit[2]),
    .head_hit3        (head_hit[3]),
    .head_attr0       (head_attr[0]),
    .head_attr1       (head_attr[1]),
    .head_attr2       (head_attr[2]),
    .head_attr3       (head_attr[3]),
    .head_base        (head_base),
    .pop              (pop),
    .popped           (popped),
    .stage_valid      (combine_valid),
    .stage_mask       (combine_mask),
    .stage_shift_one  (combine_shift_one),
    .stage_shift_two  (combine_shift_two),
    .stage_shift_four (combine_shift_four),
    .stage_count      (combine_count),
    .stage_attr0      (combine_attr[0]),
    .stage_attr1      (combine_attr[1]),
    .stage_attr2      (combine_attr[2]),
    .stage_attr3      (combine_attr[3]),
    .stage_base       (combine_base)
  );

  sjp_s_shift u_shift (
    .clk                (clk),
    .reset              (reset_core),
    .scan_en            (scan_en),
    .advance            (advance),
    .combine_valid      (combine_valid),
    .combine_mask       (combine_mask),
    .combine_shift_one  (combine_shift_one),
    .combine_shift_two  (combine_shift_two),
    .combine_shift_four (combine_shift_four),
    .combine_count      (combine_count),
    .combine_attr0      (combine_attr[0]),
    .combine_attr1      (combine_attr[1]),
    .combine_attr2      (combine_attr[2]),
    .combine_attr3      (combine_attr[3]),
    .combine_base       (combine_base),
    .stage_valid        (shift_valid),
    .stage_count        (shift_count),
    .stage_rows         (shift_rows)
  );

  sjp_s_egress u_egress (
    .clk          (clk),
    .reset        (reset_core),
    .scan_en      (scan_en),
    .engine_ready (engine_ready),
    .shift_valid  (shift_valid),
    .shift_count  (shift_count),
    .shift_rows   (shift_rows),
    .advance      (advance),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_count (result_count),
    .result_rows  (result_rows),
    .rows_sent    (rows_sent)
  );

  // Registers and their crossing
  sjp_s_apb u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .engine_ready  (engine_ready),
    .idle          (idle),
    .request       (request),
    .command_seed  (command_seed),
    .command_clear (command_clear),
    .command_join  (command_join),
    .command_read  (command_read),
    .command_table (command_table),
    .command_row   (command_row),
    .command_data  (command_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  sjp_s_control u_control (
    .clk            (clk),
    .reset          (reset_core),
    .engine_ready   (engine_ready),
    .in_flight_zero (in_flight_zero),
    .request        (request),
    .command_seed   (command_seed),
    .command_clear  (command_clear),
    .command_join   (command_join),
    .command_read   (command_read),
    .command_table  (command_table),
    .command_row    (command_row),
    .command_data   (command_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .batches        (batches),
    .rows           (rows),
    .stalls         (stalls),
    .counter_clear  (counter_clear),
    .seed_hold      (seed_hold),
    .config_valid   (config_valid),
    .config_addr    (config_addr),
    .config_data    (config_data),
    .join_inner     (join_inner)
  );

  sjp_s_counters u_counters (
    .clk         (clk),
    .reset       (reset_core),
    .clear       (counter_clear),
    .batch_valid (batch_valid),
    .rows_sent   (rows_sent),
    .stall       (stall),
    .batches     (batches),
    .rows        (rows),
    .stalls      (stalls)
  );

  // Scan chains of the top are stitched by the flow
  assign scan_out[20:16] = 5'd0;

endmodule
