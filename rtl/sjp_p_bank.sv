// Bank slice
module sjp_p_bank
  import sjp_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      grant_valid,
  input  logic [ROW_BITS-1:0]       grant_row,
  input  logic [KEY_BITS-1:0]       grant_key,
  input  logic [TAG_BITS-1:0]       grant_tag,

  input  logic                      write_enable,
  input  logic [ROW_BITS-1:0]       write_row,
  input  logic [2*ENTRY_BITS-1:0]   write_data,

  output logic                      result_valid,
  output logic                      result_hit,
  output logic [ATTR_BITS-1:0]      result_attr,
  output logic [TAG_BITS-1:0]       result_tag
);

  logic                    request_valid;
  logic [ROW_BITS-1:0]     request_row;
  logic [KEY_BITS-1:0]     request_key;
  logic [TAG_BITS-1:0]     request_tag;

  logic                    read_valid;
  logic [KEY_BITS-1:0]     read_key;
  logic [TAG_BITS-1:0]     read_tag;

  logic [127:0]            bucket;
  logic [ENTRY_BITS-1:0]   entry0;
  logic [ENTRY_BITS-1:0]   entry1;
  logic                    match0;
  logic                    match1;

  // Register the request beside the SRAM
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= grant_valid;
    end
    request_row <= grant_row;
    request_key <= grant_key;
    request_tag <= grant_tag;
  end

  // Give a build write the SRAM over a probe read in the same cycle
  sjp_sram u_sram (
    .clk        (clk),
    .enable     (request_valid | write_enable),
    .write      (write_enable),
    .address    (write_enable ? write_row : request_row),
    .write_data ({14'b0, write_data}),
    .read_data  (bucket)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid & ~write_enable;
    end
    read_key <= request_key;
    read_tag <= request_tag;
  end

  // Compare both entries, entry 0 first. The SRAM output is unknown after
  // an idle cycle, so both matches are qualified with read_valid.
  assign entry0 = bucket[ENTRY_BITS-1:0];
  assign entry1 = bucket[2*ENTRY_BITS-1:ENTRY_BITS];
  assign match0 = read_valid & entry0[ENTRY_BITS-1] & (entry0[KEY_BITS-1:0] == read_key);
  assign match1 = read_valid & entry1[ENTRY_BITS-1] & (entry1[KEY_BITS-1:0] == read_key);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_valid;
    end
    result_hit <= match0 | match1;
    if (match0) begin
      result_attr <= entry0[KEY_BITS +: ATTR_BITS];
    end else if (match1) begin
      result_attr <= entry1[KEY_BITS +: ATTR_BITS];
    end else begin
      result_attr <= '0;
    end
    result_tag <= read_tag;
  end

endmodule
