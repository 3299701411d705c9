# Abstract of a block as the routed database holds it: one narrow M6
# wire. Written for the ECO's test of newer obstructions.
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
  END
END blk

END LIBRARY
