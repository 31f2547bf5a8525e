// Buffer census case: a repair buffer into full adders whose last carry is unused

module sjp_partition (clk,
    scan_en,
    col_keys,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] col_keys;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire key0_qn;
 wire key1_qn;
 wire carry;
 wire sum0_n;
 wire carry0_n;
 wire sum1_n;
 wire carry1_n;
 wire sum_d;
 wire valid_qn;

 SDFHx1_ASAP7_75t_L \u_queue.key[0]$_DFF_P_  (.CLK(clk),
    .D(col_keys[0]),
    .QN(key0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_queue.key[1]$_DFF_P_  (.CLK(clk),
    .D(col_keys[1]),
    .QN(key1_qn),
    .SE(scan_en),
    .SI(key0_qn));
 BUFx2_ASAP7_75t_L rebuffer1 (.A(key0_qn),
    .Y(carry));
 FAx1_ASAP7_75t_L \u_queue._103_  (.SN(sum0_n),
    .A(key1_qn),
    .B(key0_qn),
    .CI(carry),
    .CON(carry0_n));
 FAx1_ASAP7_75t_L \u_queue._104_  (.SN(sum1_n),
    .A(carry0_n),
    .B(carry),
    .CI(key1_qn),
    .CON(carry1_n));
 NOR2x1_ASAP7_75t_L \u_queue._105_  (.A(sum0_n),
    .B(sum1_n),
    .Y(sum_d));
 SDFHx1_ASAP7_75t_L \u_retire.valid$_DFF_P_  (.CLK(clk),
    .D(sum_d),
    .QN(valid_qn),
    .SE(scan_en),
    .SI(key1_qn));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(valid_qn),
    .Y(scan_out[0]));
endmodule
