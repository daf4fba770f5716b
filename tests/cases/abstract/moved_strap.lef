VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  FOREIGN abstract_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.012 0.084 6.036 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.032 19.9 4.064 20 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.792 0 4.336 20 ;
    END
  END VDD
  OBS
      LAYER M6 ;
        RECT  0 5.334 20 5.366 ;
      LAYER M7 ;
        RECT  0.064 0 0.096 20 ;
        RECT  0.192 0 0.224 12.5 ;
        RECT  1.920 5.323 1.952 5.377 ;
  END
END abstract_case

END LIBRARY
