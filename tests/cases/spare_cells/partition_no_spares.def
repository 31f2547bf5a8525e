VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sjp_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 12 ;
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
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_gate.u_icg CLK ) ( u_queue.valid\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - u_gate.gclk ( u_gate.u_icg GCLK ) ( u_queue.data\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - col_valid ( PIN col_valid ) ( u_gate.u_icg ENA ) ( u_logic._101_ A ) ( u_queue.valid\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - net12 ( scan_en_buffer Y ) ( u_gate.u_icg SE ) ( u_queue.valid\[0\]$_DFF_P_ SE ) ( u_queue.data\[0\]$_DFF_P_ SE )
      + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_queue.valid\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_queue.valid_n ( u_queue.valid\[0\]$_DFF_P_ QN ) ( u_logic._101_ B ) ( u_queue.data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_logic._001_ ( u_logic._101_ Y ) ( u_queue.data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_queue.data_n ( u_queue.data\[0\]$_DFF_P_ QN ) ( u_logic._102_ A ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - res_valid ( u_logic._102_ Y ) ( PIN res_valid ) + USE SIGNAL ;
END NETS
END DESIGN
