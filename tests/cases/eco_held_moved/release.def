VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_held_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 3 ;
    - u_a sg13g2_buf_1 + PLACED ( 960 3780 ) N ;
    - u_b sg13g2_buf_1 + PLACED ( 6720 3780 ) N ;
    - u_c sg13g2_buf_1 + PLACED ( 12480 3780 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 20160 7560 ) ;
END SPECIALNETS
NETS 2 ;
    - held_net ( u_a X ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 2880 5460 ) ( * 9240 )
      NEW Metal3 ( 2880 9240 ) ( 7200 * )
      NEW Metal2 ( 7200 5460 ) ( * 9240 ) ;
    - eco_net ( u_b X ) ( u_c A ) + USE SIGNAL
      + ROUTED Metal3 ( 8640 5460 ) ( 12960 * ) ;
END NETS
END DESIGN
