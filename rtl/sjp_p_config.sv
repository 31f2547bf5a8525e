// Seed registers
module sjp_p_config
  import sjp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 cfg_valid,
  input  logic [3:0]                           cfg_addr,
  input  logic [KEY_BITS-1:0]                  cfg_data,

  output logic [SEED_ROWS-1:0][KEY_BITS-1:0]   seed
);

  logic                write_valid;
  logic [3:0]          write_row;
  logic [KEY_BITS-1:0] write_data;
  logic [KEY_BITS-1:0] row_data;

  // Register the configuration port
  always_ff @(posedge clk) begin
    write_valid <= cfg_valid & ~reset;
    write_row <= cfg_addr;
    write_data <= cfg_data;
  end

  // Clear the rows while reset holds their gates open
  assign row_data = reset ? '0 : write_data;

  for (genvar i = 0; i < SEED_ROWS; i++) begin : g_row
    logic                row_clk;
    logic [KEY_BITS-1:0] value;

    sjp_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_row == 4'(i)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= row_data;
    end

    assign seed[i] = value;
  end

endmodule
