// Four-state reset check of the top
`timescale 1ns/1ps
module xprop_tb;
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic          probe_valid = 1'b0;
  logic          probe_ready;
  logic [31:0]   probe_row_base = '0;
  logic [255:0]  probe_key0 = '0;
  logic [255:0]  probe_key1 = '0;
  logic [255:0]  probe_key2 = '0;
  logic [255:0]  probe_key3 = '0;
  logic          build_valid = 1'b0;
  logic          build_ready;
  logic [127:0]  build_data = '0;
  logic          result_valid;
  logic          result_ready = 1'b1;
  logic [3:0]    result_count;
  logic [1023:0] result_rows;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 1'b0;
  logic [20:0]   scan_in = '0;
  logic [20:0]   scan_out;

  sjp_top dut (.*);

  always #0.4705 clk = ~clk;
  always #5 pclk = ~pclk;

  int unknown = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  // Flag unknown control outputs on every edge once the resets have acted
  always @(posedge clk) begin
    if (core_checked && $isunknown({probe_ready, build_ready, result_valid, result_count})) begin
      unknown++;
      if (unknown <= 10)
        $display("XPROP unknown at %0t: probe_ready %b build_ready %b result_valid %b result_count %b",
                 $time, probe_ready, build_ready, result_valid, result_count);
    end
  end

  always @(posedge pclk) begin
    if (apb_checked && $isunknown({apb_pready, apb_pslverr})) begin
      unknown++;
      if (unknown <= 10)
        $display("XPROP unknown at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
    end
  end

  // Read one APB register
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    $display("XPROP read 0x%03h: %h, pslverr %b", address, apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    // Hold both resets past their minimum lengths
    repeat (6) @(posedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_checked = 1'b1;
    repeat (64) @(posedge clk);
    rst_n = 1'b1;

    // Let the reset pipeline reach every partition and come back
    repeat (64) @(posedge clk);
    core_checked = 1'b1;
    apb_read(12'h100);
    apb_read(12'h114);
    repeat (200) @(posedge clk);

    if (unknown > 0) begin
      $display("XPROP FAIL %0d unknown control outputs", unknown);
      $error("control outputs unknown after reset");
    end else begin
      $display("XPROP PASS no control output unknown after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XPROP FAIL watchdog");
    $error("watchdog");
    $finish;
  end
endmodule
