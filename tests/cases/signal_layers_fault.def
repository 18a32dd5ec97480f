VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN camden ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_test + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 590 420  + ROWCOL 1 1  ;
END VIAS
NETS 2 ;
    - kept ( u_a X ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 5000 )
      NEW Metal1 ( 1000 1000 ) Via1_XY ;
    - lifted ( u_c X ) ( u_d A ) + USE SIGNAL
      + ROUTED Metal5 ( 2000 2000 ) ( 9000 * )
      NEW Metal5 ( 9000 2000 ) via5_6_test
      NEW TopMetal1 ( 9000 2000 ) ( * 8000 ) ;
END NETS
END DESIGN
