VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_trunk_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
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
COMPONENTS 5 ;
    - u_clock_buffer sg13g2_buf_8 + PLACED ( 10000 10080 ) N ;
    - u_gate0 sg13g2_slgcp_1 + PLACED ( 40000 10080 ) N ;
    - u_gate1 sg13g2_slgcp_1 + PLACED ( 40000 30240 ) N ;
    - u_ring_buffer sg13g2_buf_8 + PLACED ( 10000 30240 ) N ;
    - u_ring_gate sg13g2_slgcp_1 + PLACED ( 40000 20160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( 0 -200 ) ( 400 200 )
        + FIXED ( 0 11760 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( 0 -200 ) ( 400 200 )
        + FIXED ( 0 31920 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_clock_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 200 11760 ) ( 11040 * ) Via2_XX
      NEW Metal2 ( 11040 11760 ) Via1_XX ;
    - clock_trunk_0 ( u_clock_buffer X ) ( u_gate0 CLK ) ( u_gate1 CLK ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal1 ( 15600 11760 ) Via1_XX
      NEW Metal2 ( 15600 11760 ) Via2_XX
      NEW Metal3 ( 15600 11760 ) ( 45740 * ) Via2_XX
      NEW Metal2 ( 45740 11760 ) Via1_XX
      NEW Metal3 ( 30000 11760 ) Via3_XX
      NEW Metal4 ( 30000 11760 ) ( * 31920 ) Via3_XX
      NEW Metal3 ( 30000 31920 ) ( 45740 * ) Via2_XX
      NEW Metal2 ( 45740 31920 ) Via1_XX ;
    - ring_clk ( PIN ring_clk ) ( u_ring_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 200 31920 ) ( 11040 * ) Via2_XX
      NEW Metal2 ( 11040 31920 ) Via1_XX ;
    - ring_trunk ( u_ring_buffer X ) ( u_ring_gate CLK ) + USE CLOCK
      + ROUTED Metal1 ( 15600 31920 ) Via1_XX
      NEW Metal2 ( 15600 31920 ) Via2_XX
      NEW Metal3 ( 15600 31920 ) ( 25000 * ) Via3_XX
      NEW Metal4 ( 25000 31920 ) ( * 21840 ) Via3_XX
      NEW Metal3 ( 25000 21840 ) ( 45740 * ) Via2_XX
      NEW Metal2 ( 45740 21840 ) Via1_XX ;
END NETS
END DESIGN
