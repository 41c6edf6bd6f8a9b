VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 24 BY 8 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.42 5.433 2.58 5.721 ;
        RECT  11.42 5.433 12.58 5.721 ;
        RECT  21.42 5.433 22.58 5.721 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.42 2.733 2.58 3.021 ;
        RECT  11.42 2.733 12.58 3.021 ;
        RECT  21.42 2.733 22.58 3.021 ;
    END
  END VSS
  OBS
    LAYER M6 ;
     RECT  0 0 24 8 ;
  END
END part
END LIBRARY
