VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dsm_top
  CLASS BLOCK ;
  SIZE 4.16 BY 4.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.068 0.084 2.092 ;
    END
  END clk
  OBS
    LAYER M6 ;
     RECT 0 0 4.16 4.16 ;
    LAYER M7 ;
     RECT 0.064 0 0.160 4.16 ;
     RECT 0.256 0 0.352 4.16 ;
  END
END dsm_top

END LIBRARY
