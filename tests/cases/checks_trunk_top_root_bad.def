VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_trunk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 160000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 400
      + LAYER Metal4 WIDTH 400
      + LAYER Metal5 WIDTH 400
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000 ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - u_root_gate sg13g2_slgcp_1 + PLACED ( 10000 10080 ) N ;
    - u_part0 checks_trunk_block + FIXED ( 60000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( 0 -200 ) ( 400 200 )
        + FIXED ( 0 11760 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -200 0 ) ( 200 400 )
        + FIXED ( 90000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_root_gate CLK ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 200 11760 ) ( 4000 * ) Via2_XX
      NEW Metal2 ( 4000 11760 ) ( 15740 * ) Via1_XX ;
    - clock_trunk_part0 ( u_root_gate GCLK ) ( u_part0 clk ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal1 ( 17640 12700 ) Via1_XX
      NEW Metal2 ( 17640 12700 ) Via2_XX
      NEW Metal3 ( 17640 12700 ) ( 110000 * ) Via3_XX
      NEW Metal4 ( 110000 12700 ) ( * 50200 ) ;
    - ring_clk ( PIN ring_clk ) ( u_part0 ring_clk ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 90000 200 ) ( * 50200 ) ;
END NETS
END DESIGN
