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

endmodule
