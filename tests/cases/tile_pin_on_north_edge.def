VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hiz_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_queue.entry_reg SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 500 )
        + PLACED ( 5400 0 ) N ;
    - rec_valid + NET rec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + PLACED ( 2700 10800 ) S ;
END PINS
END DESIGN
