VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrx_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1070400 1141560 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 2210 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1133999 FS DO 2210 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_buffer0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 600000 ) FS ;
    - u_buffer1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 300000 ) FS ;
    - u_calibration.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 4800 3780 ) N ;
