VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO eg_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 353.065 BY 706.135 ;
END eg_tile

END LIBRARY
