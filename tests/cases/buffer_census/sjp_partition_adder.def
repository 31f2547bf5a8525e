# Buffer census case: a repair buffer into full adders
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sjp_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;

COMPONENTS 8 ;
    - u_queue.key\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_queue.key\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_queue._103_ FAx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_queue._104_ FAx1_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - u_queue._105_ NOR2x1_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
    - u_retire.valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
END COMPONENTS

END DESIGN
