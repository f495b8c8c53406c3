# Router abstract cut off inside its pin list, for selftest-handoff
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO zrtr_router
  FOREIGN zrtr_router 0 0 ;
  CLASS BLOCK ;
  SIZE 90.558 BY 90.72 ;
  PIN cfg_address[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.512 0.084 88.536 ;
    END
  END cfg_address[0]
  PIN cfg_address[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
