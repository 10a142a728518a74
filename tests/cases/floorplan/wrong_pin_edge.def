VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dawsonite_vpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2912640 1942920 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -600 ) ( 150 600 )
        + PLACED ( 1440240 600 ) N ;
    - coef_tdata[0] + NET coef_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 1455720 991890 ) N ;
    - mat_tdata[4] + NET mat_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 600 700410 ) N ;
    - mat_tdata[5] + NET mat_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -600 ) ( 150 600 )
        + PLACED ( 1500240 600 ) N ;
END PINS
END DESIGN
