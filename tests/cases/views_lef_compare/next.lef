VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.4 0.084 2.424 ;
    END
  END clk_core
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.2 0.084 1.224 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.6 0.084 3.624 ;
    END
  END din[1]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 2.4 10 2.424 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0.5 3.6 4.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 0.5 7.6 4.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 5 ;
    LAYER M2 ;
     RECT  0 0 10 5 ;
    LAYER M3 ;
     RECT  0 0 10 5 ;
    LAYER M4 ;
     RECT  0 0 0.156 1.128 ;
     RECT  0 1.296 0.156 2.328 ;
     RECT  0 2.496 0.156 3.528 ;
     RECT  0 3.696 0.156 5 ;
     RECT  0.156 0 9.844 5 ;
     RECT  9.844 0 10 2.328 ;
     RECT  9.844 2.496 10 5 ;
     RECT  0.132 1.2 0.156 1.224 ;
     RECT  0.037 2.448 0.156 2.472 ;
    LAYER M5 ;
     RECT  0 0 10 5 ;
    LAYER M6 ;
     RECT  0 0 10 5 ;
    LAYER M7 ;
     RECT  0 0 10 5 ;
    LAYER M8 ;
     RECT  0 0 10 5 ;
    LAYER M9 ;
     RECT  0 0 1 5 ;
     RECT  4.6 0 5 5 ;
     RECT  8.6 0 10 5 ;
  END
END tiny
END LIBRARY
