VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ram_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 76800 60480 ) ;

ROW ROW_0 CoreSite 2400 3780 N DO 150 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 150 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2400 11340 N DO 150 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2400 15120 FS DO 35 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 57600 15120 FS DO 35 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 2400 18900 N DO 35 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 57600 18900 N DO 35 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 2400 22680 FS DO 35 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 57600 22680 FS DO 35 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 2400 26460 N DO 35 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 57600 26460 N DO 35 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 2400 30240 FS DO 35 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 57600 30240 FS DO 35 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 2400 34020 N DO 35 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 57600 34020 N DO 35 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 2400 37800 FS DO 35 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 57600 37800 FS DO 35 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 2400 41580 N DO 35 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 57600 41580 N DO 35 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 2400 45360 FS DO 150 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 2400 49140 N DO 150 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 2400 52920 FS DO 150 BY 1 STEP 480 0 ;

COMPONENTS 3 ;
- mem eco_ram + FIXED ( 24000 18900 ) N + HALO 4800 3780 4800 3780 ;
- r0 sg13g2_dfrbpq_1 + PLACED ( 28800 11340 ) N ;
- r3 sg13g2_dfrbpq_1 + PLACED ( 43200 11340 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 5040 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 8820 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 12600 ) N ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 76800 8820 ) N ;
END PINS

END DESIGN
