VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sjp_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 45 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 97200 38880 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 98280 38880 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 96120 1080 ) N ;
    - g_bank\[0\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 70000 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 35100 15120 ) N ;
    - scan_en_buffer BUFx4_ASAP7_75t_L + PLACED ( 25002 5400 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 38016 15120 ) N ;
    - u_queue.valid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5022 5400 ) N ;
    - u_queue.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 75006 29970 ) FS ;
    - u_logic._101_ AND2x2_ASAP7_75t_L + PLACED ( 30024 10800 ) N ;
    - u_logic._102_ INVx1_ASAP7_75t_L + PLACED ( 60002 20250 ) FS ;
    - spare_c00_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 10044 10800 ) N ;
    - spare_c00_sdfh_1 SDFHx1_ASAP7_75t_L + FIXED ( 11448 10800 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 12852 10800 ) N ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 13230 10800 ) N ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 13608 10800 ) N ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 13986 10800 ) N ;
    - spare_c00_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 14364 10800 ) N ;
    - spare_c00_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 14958 10800 ) N ;
    - spare_c00_xor2_0 XOR2x1_ASAP7_75t_L + FIXED ( 10044 11070 ) FS ;
    - spare_c00_inv_0 INVx2_ASAP7_75t_L + FIXED ( 10746 11070 ) FS ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 11016 11070 ) FS ;
    - spare_c00_buf_0 BUFx4_ASAP7_75t_L + FIXED ( 11286 11070 ) FS ;
    - spare_c00_buf_1 BUFx4_ASAP7_75t_L + FIXED ( 11718 11070 ) FS ;
    - spare_c00_delay_0 HB2xp67_ASAP7_75t_L + FIXED ( 12150 11070 ) FS ;
    - spare_c00_delay_1 HB4xp67_ASAP7_75t_L + FIXED ( 12474 11070 ) FS ;
    - spare_c00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 13122 11070 ) FS ;
    - spare_c01_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 50004 20250 ) FS ;
    - spare_c01_sdfh_1 SDFHx1_ASAP7_75t_L + FIXED ( 51408 20250 ) FS ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 52812 20250 ) FS ;
    - spare_c01_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 53190 20250 ) FS ;
    - spare_c01_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 53568 20250 ) FS ;
    - spare_c01_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 53946 20250 ) FS ;
    - spare_c01_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 54324 20250 ) FS ;
    - spare_c01_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 54918 20250 ) FS ;
    - spare_c01_xor2_0 XOR2x1_ASAP7_75t_L + FIXED ( 50004 20520 ) N ;
    - spare_c01_inv_0 INVx2_ASAP7_75t_L + FIXED ( 50706 20520 ) N ;
    - spare_c01_inv_1 INVx2_ASAP7_75t_L + FIXED ( 50976 20520 ) N ;
    - spare_c01_buf_0 BUFx4_ASAP7_75t_L + FIXED ( 51246 20520 ) N ;
    - spare_c01_buf_1 BUFx4_ASAP7_75t_L + FIXED ( 51678 20520 ) N ;
    - spare_c01_delay_0 HB2xp67_ASAP7_75t_L + FIXED ( 52110 20520 ) N ;
    - spare_c01_delay_1 HB4xp67_ASAP7_75t_L + FIXED ( 52434 20520 ) N ;
    - spare_c01_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 52866 20520 ) N ;
    - spare_c01_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 53082 20520 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 99965 20000 ) N ;
    - col_valid + NET col_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -34 ) ( 12 35 )
        + PLACED ( 99965 21000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -34 ) ( 12 35 )
        + PLACED ( 99965 22000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -34 ) ( 12 35 )
        + PLACED ( 99965 23000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -34 ) ( 12 35 )
        + PLACED ( 99965 24000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -34 ) ( 12 35 )
        + PLACED ( 99965 25000 ) N ;
END PINS
NETS 19 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_gate.u_icg CLK ) ( u_queue.valid\[0\]$_DFF_P_ CLK ) ( spare_c00_sdfh_0 CLK )
      ( spare_c00_sdfh_1 CLK ) ( spare_c01_sdfh_0 CLK ) ( spare_c01_sdfh_1 CLK ) + USE CLOCK ;
    - u_gate.gclk ( u_gate.u_icg GCLK ) ( u_queue.data\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - col_valid ( PIN col_valid ) ( u_gate.u_icg ENA ) ( u_logic._101_ A ) ( u_queue.valid\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - net12 ( scan_en_buffer Y ) ( u_gate.u_icg SE ) ( u_queue.valid\[0\]$_DFF_P_ SE ) ( u_queue.data\[0\]$_DFF_P_ SE )
      ( spare_c00_sdfh_0 SE ) ( spare_c00_sdfh_1 SE ) ( spare_c01_sdfh_0 SE ) ( spare_c01_sdfh_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_queue.valid\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_queue.valid_n ( u_queue.valid\[0\]$_DFF_P_ QN ) ( u_logic._101_ B ) ( spare_c00_sdfh_0 SI ) + USE SIGNAL ;
    - spare_c00_sdfh_0_scan_q ( spare_c00_sdfh_0 QN ) ( spare_c00_sdfh_1 SI ) + USE SIGNAL ;
    - spare_c00_sdfh_1_scan_q ( spare_c00_sdfh_1 QN ) ( spare_c01_sdfh_0 SI ) + USE SIGNAL ;
    - spare_c01_sdfh_0_scan_q ( spare_c01_sdfh_0 QN ) ( spare_c01_sdfh_1 SI ) + USE SIGNAL ;
    - spare_c01_sdfh_1_scan_q ( spare_c01_sdfh_1 QN ) ( u_queue.data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_logic._001_ ( u_logic._101_ Y ) ( u_queue.data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_queue.data_n ( u_queue.data\[0\]$_DFF_P_ QN ) ( u_logic._102_ A ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - res_valid ( u_logic._102_ Y ) ( PIN res_valid ) + USE SIGNAL ;
    - spare_c00_lo ( spare_c00_sdfh_0 D ) ( spare_c00_sdfh_1 D ) ( spare_c00_nand2_0 A )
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
