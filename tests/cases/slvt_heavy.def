# SLVT share case, three of four cells in SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;

ROW ROW_0 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- tap_a TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- fast_a INVx1_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
- fast_b INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
- fast_c NAND2x1_ASAP7_75t_SL + PLACED ( 1620 270 ) N ;
- slow_a INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
- filler_a FILLER_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
END COMPONENTS

END DESIGN
