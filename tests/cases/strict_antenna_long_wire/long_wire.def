VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN long_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1012000 20000 ) ;
COMPONENTS 1 ;
    - u_block long_wire_block + FIXED ( 5000 4000 ) S ;
END COMPONENTS
END DESIGN
