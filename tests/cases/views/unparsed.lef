VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dawsonite_vpc
  FOREIGN dawsonite_vpc 0 0 ;
  CLASS BLOCK ;
  SIZE 3208.32 BY 2139.48 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 1.450800 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1220.78 0 1220.98 0.72 ;
    END
  END clk
  PIN coef_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1602.96 1089.54 1604.16 1089.84 ;
    END
  END coef_tdata[0]
  PIN coef_tdata[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1755.93 1068.54 1756.23 ;
    END
  END coef_tdata[100]
  PIN mat_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 935.87 0.72 936.07 ;
    END
  END mat_tdata[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  540 0 560 20 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1620 0 1640 20 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2640 0 2660 20 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  0 524.87 20 544.87 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  0 1594.61 20 1614.61 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  510 0 530 20 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1590 0 1610 20 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  2670 0 2690 20 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  30 524.87 50 544.87 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  30 1594.61 50 1614.61 ;
    END
  END VSS
  OBS
      LAYER OVERLAP ;
        POLYGON 0 0 3208.320 0 3208.320 1069.740 1604.160 1069.740 1604.160 2139.480 0 2139.480 ;
    LAYER Metal1 ;
     RECT 0.000 0.000 1604.160 2139.480 ;
     RECT 1604.160 0.000 3208.320 1069.740 ;
    LAYER TopMetal1 ;
     RECT 7.000 0.000 3193.000 474.870 ;
     RECT 7.000 1664.610 1604.160 2139.480 ;
  END
END dawsonite_vpc

END LIBRARY
