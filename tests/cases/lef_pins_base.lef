VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rfe
  FOREIGN rfe 0 0 ;
  CLASS BLOCK ;
  SIZE 256.5 BY 205.2 ;
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.04 205.116 203.064 205.2 ;
    END
  END cmd_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.688 205.116 170.712 205.2 ;
    END
  END core_clk
  PIN fill_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.68 0.084 199.704 ;
    END
  END fill_valid
  PIN miss_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.992 0.084 197.016 ;
    END
  END miss_ready
  PIN row_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  256.416 133.728 256.5 133.752 ;
    END
  END row_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.088 0 5.112 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.664 0 29.688 0.084 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  245.1 2.151 246.7 203.049 ;
        RECT  7.5 2.151 9.1 203.049 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  252.3 2.151 253.9 203.049 ;
        RECT  3.9 2.151 5.5 203.049 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  1 1 255.5 204.2 ;
  END
END rfe

END LIBRARY
