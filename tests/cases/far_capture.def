VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN far_capture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 148800 22680 ) ;

ROW ROW_0 CoreSite 2400 3780 N DO 300 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 300 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2400 11340 N DO 300 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2400 15120 FS DO 300 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
- src sg13g2_dfrbpq_1 + PLACED ( 2400 3780 ) N ;
- drv sg13g2_buf_1 + PLACED ( 17280 3780 ) N ;
- cap sg13g2_dfrbpq_1 + PLACED ( 129600 3780 ) N ;
- ckbuf sg13g2_buf_4 + PLACED ( 136800 7560 ) FS ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 5040 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 8820 ) N ;
- a + NET a + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 12600 ) N ;
END PINS

END DESIGN
