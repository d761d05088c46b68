VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 1080 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 10 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 10 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 270 270 ) N ;
    - u_nand NAND2xp33_ASAP7_75t_L + PLACED ( 432 270 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 270 540 ) FS ;
    - u_fast BUFx2_ASAP7_75t_SL + PLACED ( 540 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 702 270 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 648 270 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 540 42 ) N ;
    - tile_run + NET tile_run + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 432 42 ) N ;
END PINS
END DESIGN
