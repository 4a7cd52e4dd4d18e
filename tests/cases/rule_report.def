VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 18900 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 50 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - clock_root sg13g2_buf_2 + PLACED ( 9600 7560 ) N ;
    - clock_branch sg13g2_buf_2 + PLACED ( 14400 7560 ) N ;
    - flop_upper sg13g2_sdfrbpq_1 + PLACED ( 19200 3780 ) FS ;
    - flop_lower sg13g2_sdfrbpq_1 + PLACED ( 19200 0 ) N ;
    - driver sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - receiver sg13g2_inv_1 + PLACED ( 36960 3780 ) FS ;
    - partition rule_part + FIXED ( 26400 10500 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 400 )
        + PLACED ( 11520 0 ) N ;
    - probe + NET data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -400 -100 ) ( 0 100 )
        + PLACED ( 48000 5040 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal5 1000 + SHAPE STRIPE ( 0 7350 ) ( 24000 7350 ) ;
END SPECIALNETS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clock_root A ) ( clock_branch A ) + USE CLOCK
      + ROUTED Metal4 ( 11520 200 ) ( 11520 9240 )
      NEW Metal3 ( 11520 9240 ) Via3_XY
      NEW Metal2 ( 11520 9240 ) Via2_YX
      NEW Metal1 ( 11520 9240 ) Via1_XY
      NEW Metal4 ( 11520 9240 ) Via4_YX
      NEW Metal5 ( 11520 9240 ) ( 16320 9240 )
      NEW Metal4 ( 16320 9240 ) Via4_YX
      NEW Metal3 ( 16320 9240 ) Via3_XY
      NEW Metal2 ( 16320 9240 ) Via2_YX
      NEW Metal1 ( 16320 9240 ) Via1_XY ;
    - clk_leaf ( clock_root X ) ( flop_upper CLK ) ( flop_lower CLK ) + USE CLOCK
      + ROUTED Metal2 ( 10680 9000 ) ( 10680 5760 )
      NEW Metal3 ( 10680 5760 ) ( 30720 5760 )
      NEW Metal2 ( 30720 5760 ) ( 30720 1680 )
      NEW Metal1 ( 10680 9000 ) Via1_XY
      NEW Metal2 ( 10680 5760 ) Via2_YX
      NEW Metal2 ( 30720 5760 ) Via2_YX
      NEW Metal1 ( 30720 5760 ) Via1_XY
      NEW Metal1 ( 30720 1680 ) Via1_XY ;
    - clk_part ( clock_branch X ) ( partition clk ) + USE CLOCK
      + ROUTED Metal4 ( 15480 8820 ) ( 15480 11760 )
      NEW Metal1 ( 15480 8820 ) Via1_XY
      NEW Metal2 ( 15480 8820 ) Via2_YX
      NEW Metal3 ( 15480 8820 ) Via3_XY
      NEW Metal4 ( 15480 11760 ) Via4_YX
      NEW Metal5 ( 15480 11760 ) ( 36000 11760 )
      NEW Metal4 ( 36000 11760 ) Via4_YX
      NEW Metal4 ( 36000 11760 ) ( 36000 10700 ) ;
    - data ( driver Y ) ( receiver A ) ( PIN probe )
      + ROUTED Metal5 ( 2000 5040 ) ( 47600 5040 ) ;
END NETS
END DESIGN
