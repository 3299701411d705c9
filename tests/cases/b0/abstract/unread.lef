# A newer abstract with an obstruction that the reader does not take, a
# polygon: the ECO must stop on it rather than leave it out.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  OBS
    LAYER M6 ;
      RECT 1 1 2 1.032 ;
      POLYGON 1 5 3 5 3 5.8 1 5.8 ;
  END
END blk

END LIBRARY
