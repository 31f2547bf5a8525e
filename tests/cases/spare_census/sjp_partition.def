# Buffer census case with a spare cluster
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sjp_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;

COMPONENTS 29 ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_queue.key\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_queue.key\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - u_queue._101_ INVx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_L + PLACED ( 9180 1080 ) N ;
    - u_retire.valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - u_retire._102_ INVx1_ASAP7_75t_L + PLACED ( 12420 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - g_bank\[0\].u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 22680 1080 ) N ;
    - hold4 BUFx2_ASAP7_75t_L + PLACED ( 15660 1080 ) N ;
    - spare_c00_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - spare_c00_sdfh_1 SDFHx1_ASAP7_75t_L + FIXED ( 2592 1350 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 17280 1080 ) N ;
    - spare_c00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 4104 1350 ) FS ;
    - spare_c00_inv_0 INVx2_ASAP7_75t_L + FIXED ( 5616 1350 ) FS ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 7128 1350 ) FS ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 8640 1350 ) FS ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 10152 1350 ) FS ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 11664 1350 ) FS ;
    - spare_c00_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 13176 1350 ) FS ;
    - spare_c00_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 14688 1350 ) FS ;
    - spare_c00_xor2_0 XOR2x1_ASAP7_75t_L + FIXED ( 16200 1350 ) FS ;
    - spare_c00_buf_0 BUFx4_ASAP7_75t_L + FIXED ( 17712 1350 ) FS ;
    - spare_c00_buf_1 BUFx4_ASAP7_75t_L + FIXED ( 19224 1350 ) FS ;
    - spare_c00_delay_0 HB2xp67_ASAP7_75t_L + FIXED ( 20736 1350 ) FS ;
    - spare_c00_delay_1 HB4xp67_ASAP7_75t_L + FIXED ( 22248 1350 ) FS ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 23760 1350 ) FS ;
    - spare_c00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 25272 1350 ) FS ;
END COMPONENTS

END DESIGN
