VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_em_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via45_2x2 + RECT Metal4 ( -1000 -1000 ) ( 1000 1000 ) + RECT Via4 ( -600 -600 ) ( -300 -300 )
      + RECT Via4 ( 300 -600 ) ( 600 -300 ) + RECT Via4 ( -600 300 ) ( -300 600 ) + RECT Via4 ( 300 300 ) ( 600 600 )
      + RECT Metal5 ( -1000 -1000 ) ( 1000 1000 ) ;
END VIAS
COMPONENTS 1 ;
    - u_sram checks_em_sram + FIXED ( 55000 40000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 50000 ) ( 90000 50000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 50000 ) via45_2x2 ;
END SPECIALNETS
END DESIGN
