VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO dmap_chan
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 190 BY 130 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 64.9 0.4 65.1 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 24.856 190 25.144 ;
        RECT 0 84.856 190 85.144 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 54.856 190 55.144 ;
        RECT 0 114.856 190 115.144 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 190 130 ;
    LAYER M6 ;
      RECT 0 0 190 20 ;
  END
END dmap_chan

END LIBRARY
