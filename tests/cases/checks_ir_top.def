VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_ir_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
COMPONENTS 2 ;
    - u_part0 checks_ir_part + FIXED ( 100000 100000 ) N ;
    - u_cell sg13g2_inv_1 + PLACED ( 150000 20000 ) N ;
END COMPONENTS
END DESIGN
