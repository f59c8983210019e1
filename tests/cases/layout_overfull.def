VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2430 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 48 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 0 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 0 ) FS ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 0 ) FS ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 6912 0 ) FS ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 270 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 270 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 270 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 6912 270 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
    - flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 540 ) FS ;
    - flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 540 ) FS ;
    - flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 540 ) FS ;
    - flop_14 DFFHQNx1_ASAP7_75t_R + PLACED ( 6912 540 ) FS ;
    - flop_15 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - flop_16 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 810 ) N ;
    - flop_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 810 ) N ;
    - flop_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 810 ) N ;
    - flop_19 DFFHQNx1_ASAP7_75t_R + PLACED ( 6912 810 ) N ;
    - flop_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1080 ) FS ;
    - flop_21 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1080 ) FS ;
    - flop_22 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 1080 ) FS ;
    - flop_23 DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 1080 ) FS ;
    - flop_24 DFFHQNx1_ASAP7_75t_R + PLACED ( 6912 1080 ) FS ;
    - flop_25 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - flop_26 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1350 ) N ;
    - flop_27 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 1350 ) N ;
    - flop_28 DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 1350 ) N ;
    - flop_29 DFFHQNx1_ASAP7_75t_R + PLACED ( 6912 1350 ) N ;
    - flop_30 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1620 ) FS ;
    - flop_31 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1620 ) FS ;
    - flop_32 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 1620 ) FS ;
    - flop_33 DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 1620 ) FS ;
    - flop_34 DFFHQNx1_ASAP7_75t_R + PLACED ( 6912 1620 ) FS ;
    - flop_35 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 1890 ) N ;
    - flop_36 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1890 ) N ;
    - flop_37 DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 1890 ) N ;
    - flop_38 DFFHQNx1_ASAP7_75t_R + PLACED ( 5184 1890 ) N ;
    - flop_39 DFFHQNx1_ASAP7_75t_R + PLACED ( 6912 1890 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 2808 2160 ) N ;
    - fill_2 FILLERxp5_ASAP7_75t_R + PLACED ( 4536 2160 ) N ;
    - fill_3 FILLERxp5_ASAP7_75t_R + PLACED ( 6264 2160 ) N ;
    - fill_4 FILLERxp5_ASAP7_75t_R + PLACED ( 7992 2160 ) N ;
    - fill_5 FILLERxp5_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - fill_6 FILLERxp5_ASAP7_75t_R + PLACED ( 11448 2160 ) N ;
    - fill_7 FILLERxp5_ASAP7_75t_R + PLACED ( 13176 2160 ) N ;
END COMPONENTS
END DESIGN
