// Registers beside one partition
module sjp_s_boundary (
  input  logic         clk,
  input  logic         reset_core,

  input  logic         batch_valid,
  input  logic [255:0] batch_keys,
  input  logic         write_valid,
  input  logic [10:0]  write_addr,
  input  logic [113:0] write_bucket,
  input  logic         config_valid,
  input  logic [3:0]   config_addr,
  input  logic [31:0]  config_data,
  input  logic         batch_popped,

  output logic         partition_ready,
  output logic         column_credit,
  output logic         result_valid,
  output logic [7:0]   result_hit,
  output logic [191:0] result_attr,

  output logic         reset_in,
  input  logic         ready_out,
  output logic         col_valid,
  output logic [255:0] col_keys,
  input  logic         col_credit,
  output logic         wr_valid,
  output logic [10:0]  wr_addr,
  output logic [113:0] wr_bucket,
  output logic         cfg_valid,
  output logic [3:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  input  logic         res_valid,
  input  logic [7:0]   res_hit,
  input  logic [191:0] res_attr,
  output logic         res_credit
);

  // Drive the partition's inputs
  always_ff @(posedge clk) begin
    reset_in <= reset_core;
    col_valid <= batch_valid;
    col_keys <= batch_keys;
    wr_valid <= write_valid;
    wr_addr <= write_addr;
    wr_bucket <= write_bucket;
    cfg_valid <= config_valid;
    cfg_addr <= config_addr;
    cfg_data <= config_data;
    res_credit <= batch_popped;
  end

  // Take the partition's outputs
  always_ff @(posedge clk) begin
    partition_ready <= ready_out;
    column_credit <= col_credit;
    result_valid <= res_valid;
    result_hit <= res_hit;
    result_attr <= res_attr;
  end

endmodule
