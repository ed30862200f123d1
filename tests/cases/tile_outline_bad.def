VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN torp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - state_q DFFHQNx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - drive BUFx2_ASAP7_75t_SL + PLACED ( 1728 540 ) N ;
    - invert INVx2_ASAP7_75t_R + PLACED ( 1998 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2214 540 ) N ;
END COMPONENTS
END DESIGN
