VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO checks_trunk_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT 49.9 0 50.1 0.4 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT 29.9 0 30.1 0.4 ;
    END
  END ring_clk
  OBS
    LAYER Metal1 ;
      RECT 0 1 100 100 ;
  END
END checks_trunk_block

END LIBRARY
