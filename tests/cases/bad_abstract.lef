VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pbc
  FOREIGN pbc 0 0 ;
  CLASS BLOCK ;
  SIZE 313.2 BY 187.92 ;
  PIN prim_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  313.116 90.0 313.2 90.024 ;
    END
  END prim_valid
  PIN m_axi_awvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.0 187.836 150.024 187.92 ;
    END
  END m_axi_awvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  80.9 10.96 82.3 26.96 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  80.9 10.96 82.3 26.96 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 313.2 187.92 ;
    LAYER M2 ;
     RECT  0 0 313.2 187.92 ;
    LAYER M3 ;
     RECT  0 0 313.2 187.92 ;
    LAYER M4 ;
     RECT  0 0 313.2 187.92 ;
    LAYER M5 ;
     RECT  0 0 313.2 187.92 ;
    LAYER M6 ;
     RECT  0 0 313.2 187.92 ;
    LAYER M7 ;
     RECT  0 0 313.2 187.92 ;
    LAYER M8 ;
     RECT  0 0 313.2 187.92 ;
    LAYER M9 ;
     RECT  0 0 156.6 187.92 ;
  END
END pbc

END LIBRARY
