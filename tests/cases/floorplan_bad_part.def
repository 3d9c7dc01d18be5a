VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sos_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1601760 1999620 ) ;
ROW ROW_0 CoreSite 7680 7560 FS DO 3305 BY 1 STEP 480 0 ;
ROW ROW_524 CoreSite 7680 1988280 N DO 3305 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_mem0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 7680 1651860 ) N ;
    - u_mem1.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 7680 1221220 ) N ;
    - u_mem2.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 7680 862380 ) N ;
    - u_mem3.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 7680 431740 ) FS ;
END COMPONENTS
PINS 3 ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 900000 0 ) N ;
    - nbr_out[0] + NET nbr_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 0 ) ( 100 720 )
        + PLACED ( 0 1600000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -900 0 ) ( 900 1800 )
        + PLACED ( 600000 0 ) N ;
END PINS
NETS 3 ;
    - smp_valid ( PIN smp_valid ) + USE SIGNAL ;
    - nbr_out[0] ( PIN nbr_out[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
