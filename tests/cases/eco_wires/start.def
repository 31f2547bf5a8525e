VERSION 5.8 ;
DESIGN wires_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - leaf_kept ( flop_a CLK ) ( flop_b CLK ) ( leaf_buffer Y ) + USE CLOCK
      + ROUTED M2 ( 100 100 ) ( 200 * )
      NEW M3 ( 200 100 ) ( * 300 ) ;
    - data_net ( flop_a D ) ( gate_c Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 50 * ) ;
    - leaf_routed ( flop_d CLK ) ( leaf_buffer_2 Y ) + USE CLOCK
      + ROUTED M4 ( 0 0 ) ( * 40 ) ;
END NETS
END DESIGN
