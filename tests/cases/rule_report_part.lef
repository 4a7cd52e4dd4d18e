VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rule_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 19.2 BY 8.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT 9.5 8.0 9.7 8.4 ;
    END
  END clk
  OBS
    LAYER Metal5 ;
      RECT 0 4.8 19.2 5.6 ;
  END
END rule_part

END LIBRARY
