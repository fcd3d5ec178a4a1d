VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tdca_quadrant
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1551.36 BY 1145.34 ;
END tdca_quadrant

END LIBRARY
