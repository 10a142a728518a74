VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via5_6_6000_3000_3_6_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 450 690 450  + ROWCOL 3 6  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 10000 10000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 10000 50000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 10000 90000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 10000 130000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 10000 170000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 40000 10000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 40000 50000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 40000 90000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 40000 130000 ) N
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 40000 170000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 10000 0 ) ( 10000 200000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 10000 100000 ) via5_6_6000_3000_3_6_840_840 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 40000 0 ) ( 40000 200000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 0 110000 ) ( 200000 110000 )
      NEW Metal5 0 + SHAPE STRIPE ( 40000 110000 ) via5_6_6000_3000_3_6_840_840 ;
END SPECIALNETS
END DESIGN
