VERSION 5.8 ;
DESIGN t ;
SPECIALNETS 1 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 18 ( 100 200 ) ( 300 * ) ;
END SPECIALNETS
NETS 2 ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 500 600 ) ( 700 * ) ;
    - c ( u5 Y ) + USE SIGNAL ;
END NETS
END DESIGN
