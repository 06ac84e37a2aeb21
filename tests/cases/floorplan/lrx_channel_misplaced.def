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
    - scan_flop sg13g2_sdfrbpq_1 + PLACED ( 6000 610000 ) N ;
END COMPONENTS
PINS 3 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 535000 1141460 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 600000 1141460 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 700000 1141460 ) N ;
END PINS
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
