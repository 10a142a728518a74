# Written by make_dense_metal5.py: a bad input for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dawsonite_vpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3208320 2139480 ) ;
COMPONENTS 1 ;
    - u_store.u_sram_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD
      + ROUTED Metal5 3000 + SHAPE STRIPE ( 0 1500 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 9060 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 16620 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 24180 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 31740 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 39300 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 46860 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 54420 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 61980 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 69540 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 77100 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 84660 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 92220 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 99780 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 107340 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 114900 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 122460 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 130020 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 137580 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 145140 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 152700 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 160260 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 167820 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 175380 ) ( 784480 * )
        NEW Metal5 3000 + SHAPE STRIPE ( 0 182940 ) ( 784480 * )
      + USE POWER ;
END SPECIALNETS
END DESIGN
