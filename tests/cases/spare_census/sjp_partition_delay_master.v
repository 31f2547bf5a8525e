// Buffer census case: a spare delay cell of the wrong master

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
 wire spare_si;
 wire eco_d;
 wire spare_c00_lo;
 wire spare_c00_hi;
 wire spare_c00_sdfh_0_scan_q;
 wire spare_c00_sdfh_1_scan_q;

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
 BUFx2_ASAP7_75t_L hold3 (.A(key0_qn),
    .Y(sram_ce));
 fakeram_256x128 \g_bank[0].u_bank.u_sram.u_ram  (.clk(clk),
    .ce_in(sram_ce),
    .we_in(col_valid));

 // Spare flops on the chain, the second used by an ECO behind a spare inverter
 BUFx2_ASAP7_75t_L hold4 (.A(valid_qn),
    .Y(spare_si));
 SDFHx1_ASAP7_75t_L spare_c00_sdfh_0 (.CLK(clk),
    .D(spare_c00_lo),
    .QN(spare_c00_sdfh_0_scan_q),
    .SE(scan_en),
    .SI(spare_si));
 SDFHx1_ASAP7_75t_L spare_c00_sdfh_1 (.CLK(clk),
    .D(eco_d),
    .QN(spare_c00_sdfh_1_scan_q),
    .SE(scan_en),
    .SI(spare_c00_sdfh_0_scan_q));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(spare_c00_sdfh_1_scan_q),
    .Y(scan_out[0]));
 INVx2_ASAP7_75t_L spare_c00_inv_1 (.A(key0_qn),
    .Y(eco_d));

 // A spare inverter rewired at its input alone stays free
 INVx2_ASAP7_75t_L spare_c00_inv_0 (.A(key1_qn));

 // Free spare gates on the cluster's ties
 NAND2x1_ASAP7_75t_L spare_c00_nand2_0 (.A(spare_c00_lo),
    .B(spare_c00_lo));
 NAND2x1_ASAP7_75t_L spare_c00_nand2_1 (.A(spare_c00_lo),
    .B(spare_c00_lo));
 NOR2x1_ASAP7_75t_L spare_c00_nor2_0 (.A(spare_c00_hi),
    .B(spare_c00_hi));
 NOR2x1_ASAP7_75t_L spare_c00_nor2_1 (.A(spare_c00_hi),
    .B(spare_c00_hi));
 AOI22x1_ASAP7_75t_L spare_c00_aoi22_0 (.A1(spare_c00_lo),
    .A2(spare_c00_lo),
    .B1(spare_c00_lo),
    .B2(spare_c00_lo));
 OAI22x1_ASAP7_75t_L spare_c00_oai22_0 (.A1(spare_c00_hi),
    .A2(spare_c00_hi),
    .B1(spare_c00_hi),
    .B2(spare_c00_hi));
 XOR2x1_ASAP7_75t_L spare_c00_xor2_0 (.A(spare_c00_lo),
    .B(spare_c00_lo));
 BUFx4_ASAP7_75t_L spare_c00_buf_0 (.A(spare_c00_lo));
 BUFx4_ASAP7_75t_L spare_c00_buf_1 (.A(spare_c00_lo));
 BUFx2_ASAP7_75t_L spare_c00_delay_0 (.A(spare_c00_lo));
 HB4xp67_ASAP7_75t_L spare_c00_delay_1 (.A(spare_c00_lo));
 TIELOx1_ASAP7_75t_L spare_c00_tielo_0 (.L(spare_c00_lo));
 TIEHIx1_ASAP7_75t_L spare_c00_tiehi_0 (.H(spare_c00_hi));
endmodule
