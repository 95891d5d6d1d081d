VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO MACRO_A
  CLASS BLOCK ;
  FOREIGN MACRO_A 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
END MACRO_A

MACRO MACRO_B
  CLASS BLOCK ;
  FOREIGN MACRO_B 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
END MACRO_B

END LIBRARY
