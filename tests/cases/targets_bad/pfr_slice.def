VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_invert INVx1_ASAP7_75t_SL + PLACED ( 9000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1224 ) N ;
END PINS
NETS 2 ;
    - a ( PIN a ) ( u_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 0 1224 ) ( 1100 * )
      NEW M2 ( 1100 1224 ) ( * 1200 ) ;
    - n1 ( u_buffer Y ) ( u_invert A ) + USE SIGNAL
      + ROUTED M2 ( 1300 1200 ) ( * 1800 )
      NEW M5 ( 1300 1800 ) ( * 9000 )
      NEW M6 ( 1300 9000 ) ( 9100 * )
      NEW M2 ( 9100 9000 ) ( * 1200 ) ;
END NETS
END DESIGN
