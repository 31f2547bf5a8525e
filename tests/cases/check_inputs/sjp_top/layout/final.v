// Small top netlist for the own checks
module sjp_top (clk, rst_n, pclk, presetn, probe_valid, probe_ready, result_valid, apb_pready, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input probe_valid;
  output probe_ready;
  output result_valid;
  output apb_pready;
  input scan_en;
  input [20:0] scan_in;
  output [20:0] scan_out;

  wire clk_trunk;
  wire clk_spine;
  wire clk_tap0;
  wire clk_tap1;
  wire clk_tap2;
  wire clk_tap3;
  wire pclk_root;
  wire ready0;
  wire ready1;
  wire ready2;
  wire ready3;
  wire result0;
  wire result1;
  wire result2;
  wire result3;
  wire pready_q;
  wire chain16_mid;
  wire chain19_mid;

  BUFx4_ASAP7_75t_L clkbuf_trunk (.A(clk), .Y(clk_trunk));
  BUFx4_ASAP7_75t_L clkbuf_spine (.A(clk_trunk), .Y(clk_spine));
  BUFx4_ASAP7_75t_L clkbuf_tap0 (.A(clk_trunk), .Y(clk_tap0));
  BUFx4_ASAP7_75t_L clkbuf_tap1 (.A(clk_trunk), .Y(clk_tap1));
  BUFx4_ASAP7_75t_L clkbuf_tap2 (.A(clk_trunk), .Y(clk_tap2));
  BUFx4_ASAP7_75t_L clkbuf_tap3 (.A(clk_trunk), .Y(clk_tap3));
  BUFx4_ASAP7_75t_L pclkbuf_0 (.A(pclk), .Y(pclk_root));

  sjp_partition u_partition0 (.clk(clk_tap0), .reset_in(rst_n), .ready_out(ready0), .scan_en(scan_en), .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]), .col_valid(probe_valid), .res_valid(result0));
  sjp_partition u_partition1 (.clk(clk_tap1), .reset_in(rst_n), .ready_out(ready1), .scan_en(scan_en), .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]), .col_valid(probe_valid), .res_valid(result1));
  sjp_partition u_partition2 (.clk(clk_tap2), .reset_in(rst_n), .ready_out(ready2), .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]), .col_valid(probe_valid), .res_valid(result2));
  sjp_partition u_partition3 (.clk(clk_tap3), .reset_in(rst_n), .ready_out(ready3), .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]), .col_valid(probe_valid), .res_valid(result3));

  SDFHx1_ASAP7_75t_L ready_reg (.CLK(clk_spine), .D(ready0), .SE(scan_en), .SI(scan_in[16]), .QN(chain16_mid));
  INVx1_ASAP7_75t_L ready_inv (.A(chain16_mid), .Y(probe_ready));
  BUFx4_ASAP7_75t_L scan_out16_buf (.A(chain16_mid), .Y(scan_out[16]));
  SDFHx1_ASAP7_75t_L valid_reg (.CLK(clk_spine), .D(result1), .SE(scan_en), .SI(scan_in[17]), .QN(scan_out[17]));
  SDFHx1_ASAP7_75t_L merge_reg (.CLK(clk_spine), .D(result2), .SE(scan_en), .SI(scan_in[18]), .QN(result_valid));
  BUFx4_ASAP7_75t_L scan_out18_buf (.A(result_valid), .Y(scan_out[18]));
  SDFHx1_ASAP7_75t_L count_reg (.CLK(clk_spine), .D(result3), .SE(scan_en), .SI(scan_in[19]), .QN(chain19_mid));
  SDFHx1_ASAP7_75t_L shift_reg (.CLK(clk_spine), .D(chain19_mid), .SE(scan_en), .SI(chain19_mid), .QN(scan_out[19]));
  SDFHx1_ASAP7_75t_L pready_reg (.CLK(pclk_root), .D(presetn), .SE(scan_en), .SI(scan_in[20]), .QN(pready_q));
  INVx1_ASAP7_75t_L pready_inv (.A(pready_q), .Y(apb_pready));
  BUFx4_ASAP7_75t_L scan_out20_buf (.A(pready_q), .Y(scan_out[20]));
endmodule
