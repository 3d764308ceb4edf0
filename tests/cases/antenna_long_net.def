VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_long_net ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 26460 ) ;

ROW ROW_0 CoreSite 2400 3780 N DO 990 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 990 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2400 11340 N DO 990 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2400 15120 FS DO 990 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 2400 18900 N DO 990 BY 1 STEP 480 0 ;

COMPONENTS 2 ;
- r0 sg13g2_dfrbpq_1 + PLACED ( 2400 3780 ) N ;
- r1 sg13g2_dfrbpq_1 + PLACED ( 2400 7560 ) FS ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 5040 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 8820 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 12600 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 400 100 ) + PLACED ( 0 16380 ) N ;
END PINS

# The wall on Metal2 and Metal3 sends a net that crosses it up to Metal5, and
# Metal5 is closed left of the wall, so the long run back to the registers
# stays on Metal3 and reaches a driver past the wall only through Metal5.
BLOCKAGES 3 ;
- LAYER Metal2 RECT ( 420000 0 ) ( 424000 26460 ) ;
- LAYER Metal3 RECT ( 420000 0 ) ( 424000 26460 ) ;
- LAYER Metal5 RECT ( 0 0 ) ( 410000 26460 ) ;
END BLOCKAGES

END DESIGN
