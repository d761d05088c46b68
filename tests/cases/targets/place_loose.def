VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620 1080 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 270 270 ) N ;
    - u_inv INVx2_ASAP7_75t_L + PLACED ( 270 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1242 270 ) N ;
END COMPONENTS
END DESIGN
