VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
- ua MACRO_A + PLACED ( 1000 1000 ) N ;
- ub MACRO_B + PLACED ( 20000 1000 ) N ;
- ub2 MACRO_B + PLACED ( 20000 10000 ) FS ;
END COMPONENTS
NETS 1 ;
- n1 + ROUTED Metal2 200 ( 1000 500 ) ( 30000 500 ) ;
END NETS
END DESIGN
