VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sos_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_part0 sos_part + FIXED ( 50000 80000 ) N ;
    - u_part1 sos_part + FIXED ( 200000 80000 ) N ;
    - u_part2 sos_part + FIXED ( 350000 80000 ) N ;
    - u_part3 sos_part + FIXED ( 500000 80000 ) N ;
    - u_seq.valid_q sg13g2_sdfrbp_1 + PLACED ( 100800 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -200 -200 ) ( 200 200 )
        + FIXED ( 200 11340 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -200 ) ( 200 200 )
        + FIXED ( 90000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -200 ) ( 200 200 )
        + FIXED ( 110000 200 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_seq.valid_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_seq.valid_q SCD ) + USE SIGNAL ;
    - own_segment ( u_seq.valid_q Q ) ( u_part0 scan_in[0] ) + USE SIGNAL ;
    - part0_scan_out ( u_part0 scan_out[0] ) ( u_part1 scan_in[0] ) + USE SIGNAL ;
    - part1_scan_out ( u_part1 scan_out[0] ) ( u_part2 scan_in[0] ) + USE SIGNAL ;
    - part2_scan_out ( u_part2 scan_out[0] ) ( u_part3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_part3 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
