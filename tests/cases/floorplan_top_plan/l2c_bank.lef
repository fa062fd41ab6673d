VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l2c_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN l2c_bank 0 0 ;
  SIZE 1703.04 BY 855.12 ;
END l2c_bank

END LIBRARY
