VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dawsonite_vpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3208320 2139480 ) ;
COMPONENTS 3 ;
    - u_store.u_sram_1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 311340 ) N ;
    - u_store.u_sram_2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 1122660 ) FS ;
    - input28014 sg13g2_buf_4 + PLACED ( 4800 933660 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 550000 10000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1630000 10000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 2650000 10000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 10000 534870 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 10000 1604610 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 520000 10000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 1600000 10000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 2680000 10000 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 40000 534870 ) N
      + PORT
        + LAYER TopMetal1 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 40000 1604610 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 900030 ) N ;
    - coef_tdata[0] + NET coef_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -150 ) ( 600 150 )
        + FIXED ( 1603560 1089690 ) N ;
    - coef_tdata[100] + NET coef_tdata[100] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 -600 ) ( 150 600 )
        + FIXED ( 1756080 1069140 ) N ;
    - mat_tdata[0] + NET mat_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 935970 ) N ;
END PINS
END DESIGN
