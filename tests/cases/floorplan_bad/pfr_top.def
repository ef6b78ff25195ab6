# Top floorplan that breaks its targets: u_slice2 is not mirrored, the lower
# channel is 14 um wide, one bitmap macro lies turned (R270) in a band lower
# than a standing macro, the keep-out has no M3 blockage and a row through
# it, in0_data[0] sits on the east edge and one plain flop is left off the
# scan chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 382320 254880 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 7080 BY 1 STEP 54 0 ;
ROW ROW_534 asap7sc7p5t 0 144180 N DO 7080 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_slice0 pfr_slice + FIXED ( 4032 4032 ) N ;
    - u_slice1 pfr_slice + FIXED ( 4032 55584 ) N ;
    - u_slice2 pfr_slice + FIXED ( 4032 163854 ) N ;
    - u_slice3 pfr_slice + FIXED ( 4032 213342 ) FS ;
    - u_bitmap_store.g_ram\[0\].u_ram.u_macro fakeram7_256x256 + FIXED ( 209568 95274 ) E ;
    - u_bitmap_store.g_ram\[1\].u_ram.u_macro fakeram7_256x256 + FIXED ( 294048 95274 ) N ;
    - u_issue.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 170010 120150 ) N ;
    - u_issue.state\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 171360 120150 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 36 126420 ) N ;
    - in0_data[0] + NET in0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 382284 6204 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 20028 36 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 143928 143928 ) ( 161928 161928 ) ;
    - LAYER M2 RECT ( 143928 143928 ) ( 161928 161928 ) ;
    - LAYER M4 RECT ( 143928 143928 ) ( 161928 161928 ) ;
    - LAYER M5 RECT ( 143928 143928 ) ( 161928 161928 ) ;
    - PLACEMENT RECT ( 143928 143928 ) ( 161928 161928 ) ;
END BLOCKAGES
END DESIGN
