VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN torp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 12960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - lane0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - lane1 INVx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - lane2 NAND2x1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - lane3 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - lane4 INVx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - lane5 NAND2x1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - lane6 BUFx2_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - lane7 BUFx2_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - lane8 BUFx2_ASAP7_75t_SL + PLACED ( 9720 1080 ) N ;
    - lane9 BUFx2_ASAP7_75t_SL + PLACED ( 10800 1080 ) N ;
    - lane10 INVx2_ASAP7_75t_SL + PLACED ( 11880 1080 ) N ;
    - lane11 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
END COMPONENTS
END DESIGN
