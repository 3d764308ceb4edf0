VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quiet_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 37800 ) ;

ROW ROW_0 CoreSite 2400 3780 N DO 115 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 115 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2400 11340 N DO 115 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2400 15120 FS DO 115 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 2400 18900 N DO 115 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 2400 22680 FS DO 115 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 2400 26460 N DO 115 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 2400 30240 FS DO 115 BY 1 STEP 480 0 ;

COMPONENTS 24 ;
- src sg13g2_dfrbpq_1 + PLACED ( 2400 3780 ) N ;
- drv sg13g2_buf_8 + PLACED ( 16800 3780 ) N ;
- i1 sg13g2_inv_1 + PLACED ( 25440 3780 ) N ;
- i2 sg13g2_inv_1 + PLACED ( 28320 3780 ) N ;
- snk sg13g2_dfrbpq_1 + PLACED ( 31200 3780 ) N ;
- srb sg13g2_dfrbpq_1 + PLACED ( 2400 7560 ) FS ;
- rep sg13g2_buf_1 + PLACED ( 17760 7560 ) FS ;
- ld sg13g2_dfrbpq_1 + PLACED ( 31200 7560 ) FS ;
- f1 sg13g2_inv_1 + PLACED ( 16800 11340 ) N ;
- f2 sg13g2_inv_1 + PLACED ( 18720 11340 ) N ;
- f3 sg13g2_inv_1 + PLACED ( 20640 11340 ) N ;
- f4 sg13g2_inv_1 + PLACED ( 22560 11340 ) N ;
- f5 sg13g2_inv_1 + PLACED ( 26400 11340 ) N ;
- f6 sg13g2_inv_1 + PLACED ( 28320 11340 ) N ;
- f7 sg13g2_inv_1 + PLACED ( 30240 11340 ) N ;
- f8 sg13g2_inv_1 + PLACED ( 32160 11340 ) N ;
- k1 sg13g2_inv_16 + PLACED ( 16800 15120 ) FS ;
- k2 sg13g2_inv_16 + PLACED ( 26400 15120 ) FS ;
- k3 sg13g2_inv_16 + PLACED ( 36000 15120 ) FS ;
- k4 sg13g2_inv_16 + PLACED ( 16800 22680 ) FS ;
- k5 sg13g2_inv_16 + PLACED ( 26400 22680 ) FS ;
- k6 sg13g2_inv_16 + PLACED ( 36000 22680 ) FS ;
- wbuf sg13g2_buf_8 + PLACED ( 21600 26460 ) N ;
- xbuf sg13g2_buf_1 + PLACED ( 40800 26460 ) N ;
END COMPONENTS

PINS 10 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 5040 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 8820 ) N ;
- a + NET a + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 12600 ) N ;
- b + NET b + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 16380 ) N ;
- c + NET c + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 20160 ) N ;
- y + NET y + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 60000 5040 ) N ;
- w + NET w + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 60000 8820 ) N ;
- x + NET x + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 60000 12600 ) N ;
- qs + NET qs + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 60000 16380 ) N ;
- ql + NET ql + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 60000 20160 ) N ;
END PINS

END DESIGN
