# Block whose spare input reaches no gate
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO unloaded
  FOREIGN unloaded 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 15.12 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  4.9 14.4 5.1 15.12 ;
    END
  END data_in
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  6.9 14.4 7.1 15.12 ;
    END
  END spare_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  8.9 14.4 9.1 15.12 ;
    END
  END data_out
  OBS
    LAYER Metal1 ;
     RECT  0 0 20.16 15.12 ;
  END
END unloaded
END LIBRARY
