VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jacamar_dsra ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - count_0 DFFHQNx1_ASAP7_75t_R ;
    - count_1 DFFHQNx1_ASAP7_75t_R ;
    - gate ICGx1_ASAP7_75t_R ;
    - next_0 INVx1_ASAP7_75t_R ;
    - next_1 XNOR2xp5_ASAP7_75t_R ;
    - out_0 INVx1_ASAP7_75t_R ;
    - out_1 INVx1_ASAP7_75t_R ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - q[0] + NET q[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[1] + NET q[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( gate CLK ) + USE SIGNAL ;
    - d[0] ( next_0 Y ) ( count_0 D ) + USE SIGNAL ;
    - d[1] ( next_1 Y ) ( count_1 D ) + USE SIGNAL ;
    - enable ( PIN enable ) ( gate ENA ) + USE SIGNAL ;
    - gated_clock ( gate GCLK ) ( count_1 CLK ) ( count_0 CLK ) + USE SIGNAL ;
    - q[0] ( PIN q[0] ) ( out_0 Y ) + USE SIGNAL ;
    - q[1] ( PIN q[1] ) ( out_1 Y ) + USE SIGNAL ;
    - q_n[0] ( out_0 A ) ( next_1 A ) ( next_0 A ) ( count_0 QN ) + USE SIGNAL ;
    - q_n[1] ( out_1 A ) ( next_1 B ) ( count_1 QN ) + USE SIGNAL ;
    - zero_ ( gate SE ) + USE GROUND ;
END NETS
END DESIGN
