# Targets case: the function misses SLVT and hold-buffer area, which a free spare cluster would hide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sjp_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1080 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 120 BY 1 STEP 54 0 ;

COMPONENTS 27 ;
    - u_unit.q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - u_unit.q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - u_unit._1_ INVx1_ASAP7_75t_SL ;
    - u_unit._2_ NAND2x1_ASAP7_75t_SL ;
    - u_unit._3_ NOR2x1_ASAP7_75t_SL ;
    - u_unit._4_ XOR2x1_ASAP7_75t_SL ;
    - u_unit._5_ INVx1_ASAP7_75t_L ;
    - hold1 BUFx2_ASAP7_75t_L ;
    - hold2 BUFx2_ASAP7_75t_L ;
    - rebuffer1 BUFx2_ASAP7_75t_L ;
    - spare_c00_sdfh_0 SDFHx1_ASAP7_75t_L ;
    - spare_c00_sdfh_1 SDFHx1_ASAP7_75t_L ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_L ;
    - spare_c00_aoi22_0 AOI22x1_ASAP7_75t_L ;
    - spare_c00_oai22_0 OAI22x1_ASAP7_75t_L ;
    - spare_c00_xor2_0 XOR2x1_ASAP7_75t_L ;
    - spare_c00_inv_0 INVx2_ASAP7_75t_L ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_L ;
    - spare_c00_buf_0 BUFx4_ASAP7_75t_L ;
    - spare_c00_buf_1 BUFx4_ASAP7_75t_L ;
    - spare_c00_delay_0 HB2xp67_ASAP7_75t_L ;
    - spare_c00_delay_1 HB4xp67_ASAP7_75t_L ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_L ;
    - spare_c00_tiehi_0 TIEHIx1_ASAP7_75t_L ;
END COMPONENTS

NETS 13 ;
    - q0_n ( u_unit.q\[0\]$_DFF_P_ QN ) ( u_unit._1_ A ) ( spare_c00_inv_0 A ) ( hold1 A ) ;
    - q1_n ( u_unit.q\[1\]$_DFF_P_ QN ) ( spare_c00_inv_1 A ) ( hold2 A ) ;
    - q0 ( u_unit._1_ Y ) ( u_unit._2_ A ) ( rebuffer1 A ) ;
    - eco_q1 ( spare_c00_inv_1 Y ) ( u_unit._2_ B ) ;
    - hold1_y ( hold1 Y ) ( u_unit._3_ A ) ;
    - hold2_y ( hold2 Y ) ( u_unit._3_ B ) ;
    - rebuffer1_y ( rebuffer1 Y ) ( u_unit._4_ A ) ;
    - nand_y ( u_unit._2_ Y ) ( u_unit._4_ B ) ;
    - nor_y ( u_unit._3_ Y ) ( u_unit.q\[0\]$_DFF_P_ D ) ;
    - xor_y ( u_unit._4_ Y ) ( u_unit.q\[1\]$_DFF_P_ D ) ;
    - spare_c00_sdfh_0_scan_q ( spare_c00_sdfh_0 QN ) ( spare_c00_sdfh_1 SI ) ( u_unit._5_ A ) ;
    - spare_c00_lo ( spare_c00_tielo_0 L ) ( spare_c00_sdfh_0 D ) ( spare_c00_sdfh_1 D ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B ) ( spare_c00_aoi22_0 A1 ) ( spare_c00_aoi22_0 A2 ) ( spare_c00_aoi22_0 B1 ) ( spare_c00_aoi22_0 B2 ) ( spare_c00_xor2_0 A ) ( spare_c00_xor2_0 B ) ( spare_c00_buf_0 A ) ( spare_c00_buf_1 A ) ( spare_c00_delay_0 A ) ( spare_c00_delay_1 A ) ;
    - spare_c00_hi ( spare_c00_tiehi_0 H ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) ( spare_c00_oai22_0 A1 ) ( spare_c00_oai22_0 A2 ) ( spare_c00_oai22_0 B1 ) ( spare_c00_oai22_0 B2 ) ;
END NETS

END DESIGN
