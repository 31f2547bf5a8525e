VERSION 5.8 ;
DESIGN wires_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - leaf_kept ( flop_a CLK ) ( flop_b CLK ) ( leaf_buffer Y ) + USE CLOCK
      + ROUTED M2 ( 100 100 ) ( 200 * )
      NEW M3 ( 200 100 ) ( * 296 ) ;
    - data_net ( flop_a D ) ( gate_c Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 60 * ) ;
    - leaf_routed ( flop_d CLK ) ( flop_e CLK ) ( leaf_buffer_2 Y ) + USE CLOCK
      + ROUTED M4 ( 0 0 ) ( * 80 ) ;
    - new_net ( flop_e D ) ( gate_f Y ) + USE SIGNAL
      + ROUTED M2 ( 10 10 ) ( 90 * ) ;
END NETS
END DESIGN
