# ----------------------------------------------------------------------
# floorplan_bad.def    Floorplan that breaks the placement targets
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN torp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 20520 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- f0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- f1 SDFHx1_ASAP7_75t_R + PLACED ( 5160 1080 ) N ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 8160 1080 ) N ;
- f3 SDFHx1_ASAP7_75t_R + PLACED ( 11160 1080 ) N ;
- f4 SDFHx1_ASAP7_75t_R + PLACED ( 14160 1080 ) N ;
- f5 SDFHx1_ASAP7_75t_R + PLACED ( 17160 1080 ) N ;
END COMPONENTS
PINS 6 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 8000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 9000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 5000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 11000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 12000 0 ) N ;
END PINS
NETS 9 ;
- clk_core ( PIN clk_core ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) ;
- scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
- c0 ( f0 QN ) ( f1 SI ) ;
- c1 ( f1 QN ) ( f2 SI ) ;
- c2 ( f2 QN ) ( f3 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( f3 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( f4 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( f4 QN ) ;
END NETS
END DESIGN
