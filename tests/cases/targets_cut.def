# Written only in part: three components declared, two present, no end
VERSION 5.8 ;
DESIGN bfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u0 INVx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
