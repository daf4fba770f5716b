VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  FOREIGN abstract_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20.000 BY 20.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.712 0 4.256 ;
    END
  END VDD
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.064 20 4.032 19.9 ;
    END
  END y
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.012 0.084 6.036 ;
    END
  END a
  OBS
      LAYER M6 ;
        RECT  0 10.134 20 10.166 ;
      LAYER M7 ;
        RECT  0.064 0 0.096 20 ;
  END
END abstract_case

END LIBRARY
