VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO eg_tile
  FOREIGN eg_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 353.065 BY 706.135 ;
  PIN row_valid
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2130 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  179.1 0 179.24 1 ;
    END
  END row_valid
  PIN list_valid
    DIRECTION OUTPUT ;
    ANTENNADIFFAREA 0.8910 ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  120.1 705.135 120.24 706.135 ;
    END
  END list_valid
  OBS
    LAYER met1 ;
      RECT  0 0 353.065 706.135 ;
  END
END eg_tile

END LIBRARY
