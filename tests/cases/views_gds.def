VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_gds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 2 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1536 ) N ;
END PINS
NETS 1 ;
    - a ( PIN a ) ( u_inv A )
      + ROUTED M4 ( 42 1536 ) ( 1620 * ) VIA34
      NEW M3 ( 1620 1536 ) ( * 1080 ) VIA23
      NEW M2 ( 1620 1080 ) ( 1188 * ) VIA12
      NEW M1 ( 1188 1080 ) ( * 648 ) ;
END NETS
END DESIGN
