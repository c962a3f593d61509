VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -45000 ) ( 1100 45000 )
        + LAYER TopMetal1 ( -77900 -45000 ) ( -75700 45000 )
        + FIXED ( 100000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -45000 ) ( 1100 45000 )
        + LAYER TopMetal1 ( -77900 -45000 ) ( -75700 45000 )
        + FIXED ( 138400 50000 ) N ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 19740 ) N ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 105000 99640 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 100000 5000 ) ( 100000 95000 ) ;
    - VSS ( PIN VSS ) + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 138400 5000 ) ( 138400 95000 ) ;
END SPECIALNETS
NETS 2 ;
    - sclk ( PIN sclk ) + USE SIGNAL + ROUTED Metal3 ( 360 19740 ) ( 5000 * ) ;
    - cclk ( PIN cclk ) + USE SIGNAL + ROUTED Metal2 ( 105000 99640 ) ( * 95000 ) ;
END NETS
END DESIGN
