VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
VIAS 1 ;
    - VIA12_NDR + RECT V1 ( -36 -36 ) ( 36 36 )
      + RECT M1 ( -72 -36 ) ( 72 36 ) ;
END VIAS
NETS 3 ;
    - a ( PIN a ) ( u1 A ) ( u2 A ) + USE CLOCK
      + ROUTED M5 ( 100 3900 ) ( * 200 ) VIA12_NDR
      NEW M2 ( 100 200 ) ( 300 * ) ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 500 900 ) ( 700 * ) ;
    - c ( u5 Y ) + USE SIGNAL ;
END NETS
END DESIGN
