VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - gate_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - gate_1 INVx1_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
    - gate_2 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - gate_3 INVx1_ASAP7_75t_SL + PLACED ( 486 0 ) N ;
    - gate_4 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - gate_5 INVx1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - gate_6 INVx1_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - gate_7 INVx1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
    - gate_8 INVx1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - gate_9 INVx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
END COMPONENTS
END DESIGN
