VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eldana_lrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 360000 120000 ) ;
ROW row_0 site 0 0 N DO 360 BY 1 STEP 1000 0 ;
ROW row_1 site 0 10000 FS DO 360 BY 1 STEP 1000 0 ;
ROW row_2 site 0 20000 N DO 360 BY 1 STEP 1000 0 ;
ROW row_3 site 0 30000 FS DO 360 BY 1 STEP 1000 0 ;
ROW row_4 site 0 40000 N DO 360 BY 1 STEP 1000 0 ;
ROW row_5 site 0 50000 FS DO 360 BY 1 STEP 1000 0 ;
ROW row_6 site 0 60000 N DO 360 BY 1 STEP 1000 0 ;
ROW row_7 site 0 70000 FS DO 360 BY 1 STEP 1000 0 ;
ROW row_8 site 0 80000 N DO 360 BY 1 STEP 1000 0 ;
ROW row_9 site 0 90000 FS DO 360 BY 1 STEP 1000 0 ;
ROW row_10 site 0 100000 N DO 360 BY 1 STEP 1000 0 ;
ROW row_11 site 0 110000 FS DO 360 BY 1 STEP 1000 0 ;
COMPONENTS 19 ;
    - u_channel0 lrx_channel + FIXED ( 0 0 ) N ;
    - u_channel1 lrx_channel + FIXED ( 95000 0 ) N ;
    - u_channel2 lrx_channel + FIXED ( 190000 0 ) N ;
    - u_channel3 lrx_channel ;
    - u_assembler/u_buffer0 memory + FIXED ( 0 80000 ) N ;
    - u_sequencer/u_logic0 logic_30 + PLACED ( 100000 80000 ) N ;
    - u_stage0/u_logic0 logic_30 + PLACED ( 130000 80000 ) N ;
    - u_assembler/u_buffer1 memory + FIXED ( 300000 80000 ) N ;
    - u_sequencer/u_logic1 logic_30 + PLACED ( 60000 90000 ) FS ;
    - u_sequencer/u_logic2 logic_30 + PLACED ( 90000 90000 ) FS ;
    - u_sequencer/u_logic3 logic_30 + PLACED ( 120000 90000 ) FS ;
    - u_sequencer/u_logic4 logic_30 + PLACED ( 150000 90000 ) FS ;
    - u_sequencer/u_logic5 logic_30 + PLACED ( 180000 90000 ) FS ;
    - u_sequencer/u_logic6 logic_30 + PLACED ( 210000 90000 ) FS ;
    - u_stage1/u_logic7 logic_30 + PLACED ( 240000 90000 ) FS ;
    - u_stage1/u_logic8 logic_30 + PLACED ( 270000 90000 ) FS ;
    - u_stage1/u_logic9 logic_30 + PLACED ( 60000 100000 ) N ;
    - u_stage1/u_logic10 logic_30 + PLACED ( 90000 100000 ) N ;
    - u_stage1/u_logic11 logic_30 + PLACED ( 120000 100000 ) N ;
END COMPONENTS
END DESIGN
