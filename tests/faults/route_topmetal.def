VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3030000 2280000 ) ;

PINS 1 ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1565000 0 ) N ;
END PINS

NETS 1 ;
- scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL
  + ROUTED Metal2 ( 1565000 0 ) ( 1565000 900000 ) NEW TopMetal1 ( 1565000 900000 ) ( 1400000 900000 ) ;
END NETS

END DESIGN
