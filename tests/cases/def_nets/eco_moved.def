VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 400 * )
      NEW M2 ( 400 200 ) VIA23 ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M3 ( 500 100 ) ( * 640 ) ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 700 300 ) ( 900 * ) ;
END NETS
END DESIGN
