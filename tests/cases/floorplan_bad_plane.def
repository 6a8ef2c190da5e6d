VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 334 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 334 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_one DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_two INVx1_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
    - lane_in[0] + NET lane_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 0 ) N ;
    - lane_in[20] + NET lane_in[20] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 2000 20000 ) S ;
    - lane_out[0] + NET lane_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5000 20000 ) S ;
END PINS
END DESIGN
