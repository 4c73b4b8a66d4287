# ----------------------------------------------------------------------
# euanthe_xbar.lef
# Read-back case abstract with a keep-out
# ----------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO euanthe_xbar
  CLASS BLOCK ;
  SIZE 60 BY 50 ;
  PIN in_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25 0.084 25.024 ;
    END
  END in_clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10 0.084 10.024 ;
    END
  END in_data[0]
  PIN out_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 25 60 25.024 ;
    END
  END out_clk
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 20 60 20.024 ;
    END
  END out_data[0]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30 0 30.024 0.084 ;
    END
  END ring_in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  3 2 3.544 48 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  4 2 4.544 48 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 60 50 ;
    LAYER M2 ;
     RECT  0 0 60 50 ;
    LAYER M3 ;
     RECT  0 0 60 50 ;
    LAYER M4 ;
     RECT  0 0 60 50 ;
    LAYER M5 ;
     RECT  0 0 60 50 ;
    LAYER M6 ;
     RECT  0 0 60 50 ;
    LAYER M7 ;
     RECT  0 0 60 50 ;
  END
END euanthe_xbar
END LIBRARY
