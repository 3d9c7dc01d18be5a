VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sos_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 120 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 40 0 40.2 0.4 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 60 0 60.2 0.4 ;
    END
  END scan_out[0]
  OBS
    LAYER Metal1 ;
      RECT 0 1 100 120 ;
  END
END sos_part

END LIBRARY
