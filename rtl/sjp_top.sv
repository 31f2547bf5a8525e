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

endmodule
