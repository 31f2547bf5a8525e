// Small partition netlist with one scan enable tied low
module sjp_partition (clk, reset_in, ready_out, scan_en, scan_in, scan_out, col_valid, res_valid);
  input clk;
  input reset_in;
  output ready_out;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input col_valid;
  output res_valid;

  wire clk_root;
  wire clk_gated;
  wire reset_q;
  wire reset_n;
  wire valid_q;
  wire chain0_mid;
  wire chain0_inv;
  wire chain1_mid;
  wire chain2_mid;
  wire chain3_mid;
  wire chain3_end;
  wire [127:0] bank0_read;
  wire [127:0] bank1_read;
  wire [127:0] bank2_read;
  wire [127:0] bank3_read;
  wire [127:0] bank4_read;
  wire [127:0] bank5_read;
  wire [127:0] bank6_read;
  wire [127:0] bank7_read;

  BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_L u_gate (.ENA(col_valid), .SE(scan_en), .CLK(clk_root), .GCLK(clk_gated));

  SDFHx1_ASAP7_75t_L reset_q_reg (.CLK(clk_root), .D(reset_in), .SE(scan_en), .SI(scan_in[0]), .QN(reset_q));
  INVx1_ASAP7_75t_L reset_inv (.A(reset_q), .Y(reset_n));
  SDFHx1_ASAP7_75t_L ready_reg (.CLK(clk_root), .D(reset_q), .SE(scan_en), .SI(reset_n), .QN(chain0_mid));
  INVx1_ASAP7_75t_L ready_inv (.A(chain0_mid), .Y(ready_out));
  BUFx4_ASAP7_75t_L scan_out0_buf (.A(chain0_mid), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L valid_reg (.CLK(clk_gated), .D(col_valid), .SE(scan_en), .SI(scan_in[1]), .QN(valid_q));
  SDFHx1_ASAP7_75t_L result_reg (.CLK(clk_gated), .D(valid_q), .SE(scan_en), .SI(valid_q), .QN(chain1_mid));
  INVx1_ASAP7_75t_L result_inv (.A(chain1_mid), .Y(res_valid));
  BUFx4_ASAP7_75t_L scan_out1_buf (.A(chain1_mid), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L hash_reg (.CLK(clk_root), .D(bank0_read[0]), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_mid));
  BUFx4_ASAP7_75t_L scan_out2_buf (.A(chain2_mid), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L window_reg (.CLK(clk_root), .D(valid_q), .SE(1'b0), .SI(scan_in[3]), .QN(chain3_mid));
  SDFHx1_ASAP7_75t_L grant_reg (.CLK(clk_root), .D(chain3_mid), .SE(scan_en), .SI(chain3_mid), .QN(chain3_end));
  SDFHx1_ASAP7_75t_L request_reg (.CLK(clk_root), .D(chain3_end), .SE(scan_en), .SI(chain3_end), .QN(scan_out[3]));

  fakeram_256x128 u_bank0 (.clk(clk_root), .ce_in(valid_q), .we_in(reset_q), .addr_in({chain3_mid, chain3_mid, chain3_mid, chain3_mid, chain3_end, chain3_end, chain3_end, chain3_end}), .wd_in(), .rd_out(bank0_read));
  fakeram_256x128 u_bank1 (.clk(clk_root), .ce_in(valid_q), .we_in(reset_q), .addr_in({chain3_mid, chain3_mid, chain3_mid, chain3_mid, chain3_end, chain3_end, chain3_end, chain3_end}), .wd_in(), .rd_out(bank1_read));
  fakeram_256x128 u_bank2 (.clk(clk_root), .ce_in(valid_q), .we_in(reset_q), .addr_in({chain3_mid, chain3_mid, chain3_mid, chain3_mid, chain3_end, chain3_end, chain3_end, chain3_end}), .wd_in(), .rd_out(bank2_read));
  fakeram_256x128 u_bank3 (.clk(clk_root), .ce_in(valid_q), .we_in(reset_q), .addr_in({chain3_mid, chain3_mid, chain3_mid, chain3_mid, chain3_end, chain3_end, chain3_end, chain3_end}), .wd_in(), .rd_out(bank3_read));
  fakeram_256x128 u_bank4 (.clk(clk_root), .ce_in(valid_q), .we_in(reset_q), .addr_in({chain3_mid, chain3_mid, chain3_mid, chain3_mid, chain3_end, chain3_end, chain3_end, chain3_end}), .wd_in(), .rd_out(bank4_read));
  fakeram_256x128 u_bank5 (.clk(clk_root), .ce_in(valid_q), .we_in(reset_q), .addr_in({chain3_mid, chain3_mid, chain3_mid, chain3_mid, chain3_end, chain3_end, chain3_end, chain3_end}), .wd_in(), .rd_out(bank5_read));
  fakeram_256x128 u_bank6 (.clk(clk_root), .ce_in(valid_q), .we_in(reset_q), .addr_in({chain3_mid, chain3_mid, chain3_mid, chain3_mid, chain3_end, chain3_end, chain3_end, chain3_end}), .wd_in(), .rd_out(bank6_read));
  fakeram_256x128 u_bank7 (.clk(clk_root), .ce_in(valid_q), .we_in(reset_q), .addr_in({chain3_mid, chain3_mid, chain3_mid, chain3_mid, chain3_end, chain3_end, chain3_end, chain3_end}), .wd_in(), .rd_out(bank7_read));
endmodule
