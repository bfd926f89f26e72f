VERSION 5.8 ;
DESIGN t ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 300 * )
      NEW M3 ( 300 200 ) ( * 400 ) ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL ;
    - c ( u5 Y ) + USE SIGNAL ;
END NETS
END DESIGN
