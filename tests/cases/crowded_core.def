VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded_core ;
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
COMPONENTS 45 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 810 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 810 ) N ;
    - flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 810 ) N ;
    - flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - flop_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - flop_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - flop_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - flop_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - flop_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - flop_30 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - flop_31 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - flop_32 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - flop_33 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - flop_34 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - flop_35 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
    - flop_36 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - flop_37 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1890 ) N ;
    - flop_38 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1890 ) N ;
    - flop_39 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1890 ) N ;
    - flop_40 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - flop_41 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - flop_42 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_43 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - flop_44 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
END COMPONENTS
END DESIGN
