VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrx_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 75000 80000 ) ;
ROW row_0 site 0 0 N DO 75 BY 1 STEP 1000 0 ;
ROW row_1 site 0 10000 FS DO 75 BY 1 STEP 1000 0 ;
ROW row_2 site 0 20000 N DO 75 BY 1 STEP 1000 0 ;
ROW row_3 site 0 30000 FS DO 75 BY 1 STEP 1000 0 ;
ROW row_4 site 0 40000 N DO 75 BY 1 STEP 1000 0 ;
ROW row_5 site 0 50000 FS DO 75 BY 1 STEP 1000 0 ;
ROW row_6 site 0 60000 N DO 75 BY 1 STEP 1000 0 ;
ROW row_7 site 0 70000 FS DO 75 BY 1 STEP 1000 0 ;
COMPONENTS 8 ;
    - u_buffer0 memory + FIXED ( 0 40000 ) N ;
    - u_logic0 logic_30 + PLACED ( 0 0 ) N ;
    - u_logic1 logic_30 + PLACED ( 30000 0 ) N ;
    - u_logic2 logic_30 + PLACED ( 0 10000 ) FS ;
    - u_logic3 logic_30 + PLACED ( 30000 10000 ) FS ;
    - u_logic4 logic_30 + PLACED ( 0 20000 ) N ;
    - u_logic5 logic_30 + PLACED ( 30000 20000 ) N ;
    - u_fill0 fill_1 + PLACED ( 60000 0 ) N ;
END COMPONENTS
END DESIGN
