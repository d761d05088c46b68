VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4160 4160 ) ;
TRACKS X 80 DO 64 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 65 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via7_8_gen + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 32 32  + ENCLOSURE 0 11 11 4  + ROWCOL 1 1  ;
END VIAS
COMPONENTS 8 ;
    - g_tile\[0\].u_tile dsm_tile + FIXED ( 500 2580 ) N + HALO 100 100 100 100 ;
    - g_tile\[1\].u_tile dsm_tile + FIXED ( 2580 2580 ) N + HALO 100 100 100 100 ;
    - g_tile\[2\].u_tile dsm_tile + FIXED ( 500 500 ) FS + HALO 100 100 100 100 ;
    - g_tile\[3\].u_tile dsm_tile + FIXED ( 2580 500 ) FS + HALO 100 100 100 100 ;
    - u_run INVx1_ASAP7_75t_L + PLACED ( 108 1620 ) N ;
    - u_sync BUFx2_ASAP7_75t_L + PLACED ( 108 1890 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1620 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 378 1620 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2080 ) N ;
END PINS
BLOCKAGES 22 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 4160 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 4160 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 4160 ) ;
    - LAYER M7 RECT ( 576 0 ) ( 608 4160 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 4160 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 4160 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 4160 ) ;
    - LAYER M7 RECT ( 1344 0 ) ( 1376 4160 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1568 4160 ) ;
    - LAYER M7 RECT ( 1728 0 ) ( 1760 4160 ) ;
    - LAYER M7 RECT ( 1920 0 ) ( 1952 4160 ) ;
    - LAYER M7 RECT ( 2112 0 ) ( 2144 4160 ) ;
    - LAYER M7 RECT ( 2304 0 ) ( 2336 4160 ) ;
    - LAYER M7 RECT ( 2496 0 ) ( 2528 4160 ) ;
    - LAYER M7 RECT ( 2688 0 ) ( 2720 4160 ) ;
    - LAYER M7 RECT ( 2880 0 ) ( 2912 4160 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 3104 4160 ) ;
    - LAYER M7 RECT ( 3264 0 ) ( 3296 4160 ) ;
    - LAYER M7 RECT ( 3456 0 ) ( 3488 4160 ) ;
    - LAYER M7 RECT ( 3648 0 ) ( 3680 4160 ) ;
    - LAYER M7 RECT ( 3840 0 ) ( 3872 4160 ) ;
    - LAYER M7 RECT ( 4032 0 ) ( 4064 4160 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 80 0 ) ( 80 4160 )
      NEW M8 40 + SHAPE STRIPE ( 0 2000 ) ( 4160 2000 )
      NEW M7 0 + SHAPE STRIPE ( 80 2000 ) VIA78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 272 0 ) ( 272 4160 )
      NEW M7 0 + SHAPE STRIPE ( 272 1000 ) VIA78 DO 1 BY 3 STEP 0 128 ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u_run Y ) ( u_sync A )
      + ROUTED M6 ( 200 1000 ) ( 336 1000 ) VIA67 ( * 1500 ) ;
    - n2 ( u_sync Y ) ( g_tile\[0\].u_tile tile_run )
      + ROUTED M7 ( 464 2500 ) ( 464 3000 ) via7_8_gen
      NEW M6 ( 200 3200 ) ( 500 3200 ) ;
END NETS
END DESIGN
