VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN finkel_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_c0_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 3240 1080 ) N ;
    - spare_c0_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 3456 1080 ) N ;
    - spare_c0_nand2_0 INVx1_ASAP7_75t_R + FIXED ( 4860 1350 ) FS ;
    - FILLER_0_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1080 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5670 1080 ) N ;
END COMPONENTS
END DESIGN
