# The same block after an ECO of its own: the narrow wire stays and a
# wide obstruction is new.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  MACRO depth INTEGER ;
END PROPERTYDEFINITIONS

MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  OBS
    LAYER M6 ;
      RECT 1 1 2 1.032 ;
      RECT 1 5 3 5.8 ;
  END
END blk

END LIBRARY
