VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 0 46220 FS DO 416 BY 1 STEP 480 0 ;
TRACKS X 240 DO 416 STEP 480 LAYER Metal2 ;
VIAS 2 ;
    - via_shifted + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 290 290
      + ENCLOSURE 50 5 50 5 + ROWCOL 1 2 + ORIGIN -300 0 + OFFSET 0 0 -100 0 ;
    - via_supply + RECT Metal5 ( -1500 -1500 ) ( 1500 1500 ) + RECT TopVia1 ( -210 -210 ) ( 210 210 )
      + RECT TopMetal1 ( -3000 -1500 ) ( 3000 1500 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - wide
      + LAYER Metal3 WIDTH 400 SPACING 400
      + LAYER Metal4 WIDTH 400 SPACING 400
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - edge_west sg13g2_buf_1 + PLACED ( 98080 60000 ) N ;
    - edge_south sg13g2_inv_1 + PLACED ( 150000 46220 ) FS ;
    - edge_turned sg13g2_buf_1 + SOURCE TIMING + PLACED ( 120000 48080 ) E ;
    - corner_west sg13g2_fill_2 + FIXED ( 99040 50000 ) N ;
    - corner_south sg13g2_fill_2 + FIXED ( 100000 46220 ) FS ;
    - south_strip sg13g2_buf_1 + PLACED ( 40000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - coef_tdata[0] + NET coef_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99900 70000 ) E ;
    - coef_tdata[1] + NET coef_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 150000 49640 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 150000 3000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 3000 25000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER Metal3 RECT ( 100000 50000 ) ( 200000 100000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 3000 + SHAPE STRIPE ( 0 70000 ) ( 100000 70000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 150000 0 ) ( 150000 50000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 50000 ) ( 100000 50000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 100000 46220 ) ( 200000 46220 )
      NEW Metal5 0 + SHAPE STRIPE ( 150000 45000 ) via_supply
      NEW Metal5 0 + SHAPE STRIPE ( 97000 70000 ) via_supply ;
END SPECIALNETS
NETS 5 ;
    - coef_tdata[0] ( PIN coef_tdata[0] ) ( edge_west X ) + USE SIGNAL
      + ROUTED Metal3 ( 90000 70000 ) ( 99900 * )
      NEW Metal2 ( 99855 60000 ) ( * 65000 ) Via2_YX
      NEW Metal2 ( 99800 61000 ) RECT ( -100 -100 200 100 ) ;
    - coef_tdata[1] ( PIN coef_tdata[1] ) ( edge_south Y ) + USE SIGNAL
      + ROUTED Metal4 ( 150000 30000 ) ( * 49900 )
      NEW Metal4 ( 99915 80000 ) via_shifted ;
    - clock_wide ( edge_turned X ) ( edge_west A ) + USE CLOCK + NONDEFAULTRULE wide
      + ROUTED Metal3 ( 80000 75000 ) ( 99800 * )
      NEW Metal3 TAPER ( 80000 77000 ) ( 99900 * ) ;
