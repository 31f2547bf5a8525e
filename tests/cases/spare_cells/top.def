VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sjp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 45 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_partition0 sjp_partition + FIXED ( 60000 1080 ) N ;
    - clock_root_ports_0 BUFx12f_ASAP7_75t_L + PLACED ( 30024 5400 ) N ;
    - clock_root_registers_0 BUFx12f_ASAP7_75t_L + PLACED ( 32022 5400 ) N ;
    - clkbuf_leaf_0_clock_root_ports_0_out BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 40014 8100 ) N ;
    - clkbuf_leaf_0_clock_root_registers_0_out BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 25002 12150 ) FS ;
    - clkbuf_0_pclk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5022 40500 ) N ;
    - u_ports.key\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 45036 2700 ) N ;
    - u_control.flag$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28026 16200 ) N ;
    - u_apb.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3024 45900 ) N ;
    - u_control._210_ NAND2x1_ASAP7_75t_L + PLACED ( 27000 14850 ) FS ;
    - spare_c00_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 20034 10800 ) N ;
    - spare_c00_sdfh_1 SDFHx1_ASAP7_75t_L + FIXED ( 21438 10800 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 22842 10800 ) N ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 23220 10800 ) N ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 23598 10800 ) N ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 23976 10800 ) N ;
    - spare_c00_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 24354 10800 ) N ;
    - spare_c00_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 24948 10800 ) N ;
    - spare_c00_xor2_0 XOR2x1_ASAP7_75t_L + FIXED ( 20034 11070 ) FS ;
    - spare_c00_inv_0 INVx2_ASAP7_75t_L + FIXED ( 20736 11070 ) FS ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 21006 11070 ) FS ;
    - spare_c00_buf_0 BUFx4_ASAP7_75t_L + FIXED ( 21276 11070 ) FS ;
    - spare_c00_buf_1 BUFx4_ASAP7_75t_L + FIXED ( 21708 11070 ) FS ;
    - spare_c00_delay_0 HB2xp67_ASAP7_75t_L + FIXED ( 22140 11070 ) FS ;
    - spare_c00_delay_1 HB4xp67_ASAP7_75t_L + FIXED ( 22464 11070 ) FS ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 22896 11070 ) FS ;
    - spare_c00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 23112 11070 ) FS ;
    - spare_c01_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 5022 49950 ) FS ;
    - spare_c01_sdfh_1 SDFHx1_ASAP7_75t_L + FIXED ( 6426 49950 ) FS ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 7830 49950 ) FS ;
    - spare_c01_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 8208 49950 ) FS ;
    - spare_c01_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 8586 49950 ) FS ;
    - spare_c01_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 8964 49950 ) FS ;
    - spare_c01_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 9342 49950 ) FS ;
    - spare_c01_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 9936 49950 ) FS ;
    - spare_c01_xor2_0 XOR2x1_ASAP7_75t_L + FIXED ( 5022 50220 ) N ;
    - spare_c01_inv_0 INVx2_ASAP7_75t_L + FIXED ( 5724 50220 ) N ;
    - spare_c01_inv_1 INVx2_ASAP7_75t_L + FIXED ( 5994 50220 ) N ;
    - spare_c01_buf_0 BUFx4_ASAP7_75t_L + FIXED ( 6264 50220 ) N ;
    - spare_c01_buf_1 BUFx4_ASAP7_75t_L + FIXED ( 6696 50220 ) N ;
    - spare_c01_delay_0 HB2xp67_ASAP7_75t_L + FIXED ( 7128 50220 ) N ;
    - spare_c01_delay_1 HB4xp67_ASAP7_75t_L + FIXED ( 7452 50220 ) N ;
    - spare_c01_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 7884 50220 ) N ;
    - spare_c01_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 8100 50220 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 1000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 40000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 10000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 11000 0 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 45000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 12000 0 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 0 46000 ) N ;
END PINS
NETS 22 ;
    - clk ( PIN clk ) ( clock_root_ports_0 A ) ( clock_root_registers_0 A ) ( u_partition0 clk ) + USE CLOCK ;
    - clock_root_ports_0_out ( clock_root_ports_0 Y ) ( clkbuf_leaf_0_clock_root_ports_0_out A ) + USE CLOCK ;
    - clock_root_registers_0_out ( clock_root_registers_0 Y ) ( clkbuf_leaf_0_clock_root_registers_0_out A ) + USE CLOCK ;
    - clknet_leaf_0_clock_root_ports_0_out ( clkbuf_leaf_0_clock_root_ports_0_out Y ) ( u_ports.key\[3\]$_DFF_P_ CLK )
      + USE CLOCK ;
    - clknet_leaf_0_clock_root_registers_0_out ( clkbuf_leaf_0_clock_root_registers_0_out Y )
      ( u_control.flag$_DFF_P_ CLK ) ( spare_c00_sdfh_0 CLK ) ( spare_c00_sdfh_1 CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( clkbuf_0_pclk A ) + USE CLOCK ;
    - clknet_0_pclk ( clkbuf_0_pclk Y ) ( u_apb.state\[0\]$_DFF_P_ CLK ) ( spare_c01_sdfh_0 CLK ) ( spare_c01_sdfh_1 CLK )
      + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ports.key\[3\]$_DFF_P_ SE ) ( u_control.flag$_DFF_P_ SE ) ( u_apb.state\[0\]$_DFF_P_ SE )
      ( spare_c00_sdfh_0 SE ) ( spare_c00_sdfh_1 SE ) ( spare_c01_sdfh_0 SE ) ( spare_c01_sdfh_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ports.key\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_ports.key_n ( u_ports.key\[3\]$_DFF_P_ QN ) ( u_control._210_ A ) ( spare_c00_sdfh_0 SI ) + USE SIGNAL ;
    - spare_c00_sdfh_0_scan_q ( spare_c00_sdfh_0 QN ) ( spare_c00_sdfh_1 SI ) + USE SIGNAL ;
    - spare_c00_sdfh_1_scan_q ( spare_c00_sdfh_1 QN ) ( u_control.flag$_DFF_P_ SI ) + USE SIGNAL ;
    - u_control._001_ ( u_control._210_ Y ) ( u_control.flag$_DFF_P_ D ) + USE SIGNAL ;
    - u_control.flag_n ( u_control.flag$_DFF_P_ QN ) ( u_control._210_ B ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_apb.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_apb.state_n ( u_apb.state\[0\]$_DFF_P_ QN ) ( u_apb.state\[0\]$_DFF_P_ D ) ( spare_c01_sdfh_0 SI ) + USE SIGNAL ;
    - spare_c01_sdfh_0_scan_q ( spare_c01_sdfh_0 QN ) ( spare_c01_sdfh_1 SI ) + USE SIGNAL ;
    - spare_c01_sdfh_1_scan_q ( spare_c01_sdfh_1 QN ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - spare_c00_lo ( spare_c00_tielo_0 L ) ( spare_c00_sdfh_0 D ) ( spare_c00_sdfh_1 D ) ( spare_c00_nand2_0 A )
      ( spare_c00_nand2_1 A ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B )
      ( spare_c00_aoi22_0 A1 ) ( spare_c00_aoi22_0 A2 ) ( spare_c00_aoi22_0 B1 ) ( spare_c00_aoi22_0 B2 )
      ( spare_c00_xor2_0 A ) ( spare_c00_xor2_0 B ) ( spare_c00_inv_0 A ) ( spare_c00_buf_0 A ) ( spare_c00_delay_0 A )
      + USE SIGNAL ;
    - spare_c00_hi ( spare_c00_tiehi_0 H ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 B ) ( spare_c00_oai22_0 A1 )
      ( spare_c00_oai22_0 A2 ) ( spare_c00_oai22_0 B1 ) ( spare_c00_oai22_0 B2 ) ( spare_c00_inv_1 A ) ( spare_c00_buf_1 A )
      ( spare_c00_delay_1 A ) + USE SIGNAL ;
    - spare_c01_lo ( spare_c01_tielo_0 L ) ( spare_c01_sdfh_0 D ) ( spare_c01_sdfh_1 D ) ( spare_c01_nand2_0 A )
      ( spare_c01_nand2_1 A ) ( spare_c01_nor2_0 A ) ( spare_c01_nor2_0 B ) ( spare_c01_nor2_1 A ) ( spare_c01_nor2_1 B )
      ( spare_c01_aoi22_0 A1 ) ( spare_c01_aoi22_0 A2 ) ( spare_c01_aoi22_0 B1 ) ( spare_c01_aoi22_0 B2 )
      ( spare_c01_xor2_0 A ) ( spare_c01_xor2_0 B ) ( spare_c01_inv_0 A ) ( spare_c01_buf_0 A ) ( spare_c01_delay_0 A )
      + USE SIGNAL ;
    - spare_c01_hi ( spare_c01_tiehi_0 H ) ( spare_c01_nand2_0 B ) ( spare_c01_nand2_1 B ) ( spare_c01_oai22_0 A1 )
      ( spare_c01_oai22_0 A2 ) ( spare_c01_oai22_0 B1 ) ( spare_c01_oai22_0 B2 ) ( spare_c01_inv_1 A ) ( spare_c01_buf_1 A )
      ( spare_c01_delay_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
