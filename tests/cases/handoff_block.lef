VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_block
  FOREIGN handoff_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.104 9.916 4.128 10 ;
    END
  END a_in[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.104 9.916 10.128 10 ;
    END
  END clk
  PIN b_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.004 0.084 5.028 ;
    END
  END b_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1 2 19 3.6 ;
      LAYER M9 ;
        RECT  2 1 3.6 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  1 6 19 7.6 ;
      LAYER M9 ;
        RECT  12 1 13.6 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0.2 0 20 10 ;
    LAYER M5 ;
     RECT  0 0 20 9.8 ;
    LAYER M6 ;
     RECT  0 0 20 10 ;
    LAYER M7 ;
     RECT  0 0 20 10 ;
  END
END handoff_block

END LIBRARY
