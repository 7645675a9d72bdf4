VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpi_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 40000 ) ( 10000 40000 ) ( 10000 20000 ) ( 40000 20000 ) ( 40000 0 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
