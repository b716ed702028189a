# Small abstract with six ports, for the Liberty bad case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO coosa_brc
  FOREIGN coosa_brc 0 0 ;
  CLASS BLOCK ;
  SIZE 161.838 BY 109.35 ;
  PIN band0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.944 0.084 58.968 ;
    END
  END band0_valid
  PIN band1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.936 0.084 39.96 ;
    END
  END band1_valid
  PIN band2_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.928 0.084 20.952 ;
    END
  END band2_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  161.754 2.64 161.838 2.664 ;
    END
  END out_data[0]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.416 0 28.44 0.084 ;
    END
  END core_clk
  PIN quiet
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.832 0 2.856 0.084 ;
    END
  END quiet
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  150.16 2.151 151.76 107.199 ;
        RECT  139.36 2.151 140.96 107.199 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  155.56 2.151 157.16 107.199 ;
        RECT  144.76 2.151 146.36 107.199 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 161.838 109.35 ;
    LAYER M2 ;
     RECT  0 0 161.838 109.35 ;
    LAYER M3 ;
     RECT  0 0 161.838 109.35 ;
    LAYER M4 ;
     RECT  0 0 161.838 109.35 ;
    LAYER M5 ;
     RECT  0 0 161.838 109.35 ;
    LAYER M6 ;
     RECT  0 0 161.838 109.35 ;
    LAYER M7 ;
     RECT  0 0 161.838 109.35 ;
    LAYER M8 ;
     RECT  0 0 161.838 109.35 ;
    LAYER M9 ;
     RECT  0 0 161.838 109.35 ;
  END
END coosa_brc

END LIBRARY
