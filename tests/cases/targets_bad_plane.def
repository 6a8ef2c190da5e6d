# Tile that misses the targets: three SLVT cells of seven, two hold buffers
# of a sixth of the cell area, and the chain report names flop f9, which is absent
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - hold0 BUFx4_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2538 1350 ) FS ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 2916 1080 ) N ;
    - u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2808 1350 ) FS ;
    - u2 NAND2xp5_ASAP7_75t_SL + PLACED ( 3078 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3294 1080 ) N ;
END COMPONENTS
END DESIGN
