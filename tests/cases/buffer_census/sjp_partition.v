// Buffer census case

module sjp_partition (clk,
    scan_en,
    col_valid,
    res_valid,
    col_keys,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input col_valid;
 output res_valid;
 input [1:0] col_keys;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire key0_d;
 wire key0_qn;
 wire key1_si;
 wire key1_qn;
 wire key1_q;
 wire valid_d;
 wire valid_qn;
 wire sram_ce;

 BUFx2_ASAP7_75t_L hold1 (.A(col_keys[0]),
    .Y(key0_d));
 SDFHx1_ASAP7_75t_L \u_queue.key[0]$_DFF_P_  (.CLK(clk),
    .D(key0_d),
    .QN(key0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_L hold2 (.A(key0_qn),
    .Y(key1_si));
 SDFHx1_ASAP7_75t_L \u_queue.key[1]$_DFF_P_  (.CLK(clk),
    .D(col_keys[1]),
    .QN(key1_qn),
    .SE(scan_en),
    .SI(key1_si));
 INVx1_ASAP7_75t_L \u_queue._101_  (.A(key1_qn),
    .Y(key1_q));
 BUFx2_ASAP7_75t_L rebuffer1 (.A(key1_q),
    .Y(valid_d));
 SDFHx1_ASAP7_75t_L \u_retire.valid$_DFF_P_  (.CLK(clk),
    .D(valid_d),
    .QN(valid_qn),
    .SE(scan_en),
    .SI(key1_qn));
 INVx1_ASAP7_75t_L \u_retire._102_  (.A(valid_qn),
    .Y(res_valid));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(valid_qn),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L hold3 (.A(key0_qn),
    .Y(sram_ce));
 fakeram_256x128 \g_bank[0].u_bank.u_sram.u_ram  (.clk(clk),
    .ce_in(sram_ce),
    .we_in(col_valid));
endmodule
