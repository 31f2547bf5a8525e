// Build write register for one channel
module sjp_p_write
  import sjp_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      wr_valid,
  input  logic [ADDR_BITS-1:0]      wr_addr,
  input  logic [2*ENTRY_BITS-1:0]   wr_bucket,

  output logic [3:0]                write_bank,
  output logic [ROW_BITS-1:0]       write_row,
  output logic [2*ENTRY_BITS-1:0]   write_data
);

  logic                 write_valid;
  logic [BANK_BITS-1:0] bank;
  logic                 write_clk;

  always_ff @(posedge clk) begin
    write_valid <= wr_valid & ~reset;
  end

  // Hold the bucket between writes to keep the SRAM data pins quiet
  sjp_clock_gate u_gate (
    .clk       (clk),
    .enable    (wr_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank <= wr_addr[BANK_BITS-1:0];
    write_row <= wr_addr[ADDR_BITS-1:BANK_BITS];
    write_data <= wr_bucket;
  end

  // Decode the four banks of this channel
  for (genvar k = 0; k < 4; k++) begin : g_bank
    assign write_bank[k] = write_valid & (bank == BANK_BITS'(4 * CHANNEL + k));
  end

endmodule
