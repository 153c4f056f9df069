# Rules report case with a signal wire 1.5 spacings from the trunk on M6
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;

ROW ROW_0 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;

GCELLGRID X 0 DO 19 STEP 570 ;
GCELLGRID Y 0 DO 10 STEP 570 ;

TRACKS X 12 DO 225 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 113 STEP 48 LAYER M5 ;
TRACKS X 12 DO 225 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 85 STEP 64 LAYER M6 ;
TRACKS X 16 DO 169 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 85 STEP 64 LAYER M7 ;

NONDEFAULTRULES 1 ;
- spm_clock_trunk
  + LAYER M1 WIDTH 18 SPACING 18
  + LAYER M2 WIDTH 18 SPACING 18
  + LAYER M3 WIDTH 18 SPACING 18
  + LAYER M4 WIDTH 24 SPACING 24
  + LAYER M5 WIDTH 24 SPACING 48
  + LAYER M6 WIDTH 32 SPACING 64
  + LAYER M7 WIDTH 32 SPACING 32
  + LAYER M8 WIDTH 40 SPACING 40
  + LAYER M9 WIDTH 40 SPACING 40 ;
END NONDEFAULTRULES

COMPONENTS 12 ;
- root_buffer BUFx4_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- clock_gate ICGx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
- leaf_buffer BUFx4_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
- filler_a FILLERxp5_ASAP7_75t_R + PLACED ( 1026 810 ) FS ;
- flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
- flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
- inverter_b INVx1_ASAP7_75t_R + PLACED ( 4374 810 ) FS ;
- flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 810 ) FS ;
- inverter_c INVx1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
- wide_gate AND4x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- tap_d TAPCELL_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- flop_d DFFHQNx1_ASAP7_75t_R + PLACED ( 3402 1080 ) N ;
END COMPONENTS

PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -16 -12 ) ( 16 12 ) + PLACED ( 16 656 ) N ;
END PINS

NETS 8 ;
- clk_core ( PIN clk_core ) ( root_buffer A ) + USE CLOCK
  + NONDEFAULTRULE spm_clock_trunk
  + ROUTED M4 ( 16 656 ) VIA45
    NEW M5 ( 16 656 ) VIA56
    NEW M6 ( 16 656 ) ( 1110 * )
    NEW M6 ( 1110 656 ) VIA56
    NEW M5 ( 1110 656 ) VIA45
    NEW M4 ( 1110 656 ) VIA34
    NEW M3 ( 1110 656 ) VIA23
    NEW M2 ( 1110 656 ) VIA12 ;
- clock_root ( root_buffer Y ) ( clock_gate CLK ) ( leaf_buffer A ) + USE CLOCK
  + NONDEFAULTRULE spm_clock_trunk
  + ROUTED M1 ( 1428 720 ) VIA12
    NEW M2 ( 1428 720 ) VIA23
    NEW M3 ( 1428 720 ) VIA34
    NEW M4 ( 1428 720 ) VIA45
    NEW M5 ( 1428 720 ) VIA56
    NEW M6 ( 1428 720 ) ( 8667 * )
    NEW M6 ( 2500 720 ) VIA56
    NEW M5 ( 2500 720 ) ( * 693 )
    NEW M5 ( 2500 693 ) VIA45
    NEW M4 ( 2500 693 ) VIA34
    NEW M3 ( 2500 693 ) VIA23
    NEW M2 ( 2500 693 ) VIA12
    NEW M6 ( 8667 720 ) VIA56
    NEW M5 ( 8667 720 ) VIA45
    NEW M4 ( 8667 720 ) VIA34
    NEW M3 ( 8667 720 ) VIA23
    NEW M2 ( 8667 720 ) VIA12 ;
- clock_leaf ( leaf_buffer Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
  + ROUTED M2 ( 1170 882 ) ( 9000 * ) ;
- gated_clock ( clock_gate GCLK ) ( flop_c CLK ) + USE CLOCK ;
- gate_enable ( clock_gate ENA ) ( flop_d QN ) ;
- row_data ( flop_a QN ) ( flop_b D )
  + ROUTED M6 ( 2000 1104 ) ( 6000 * ) ;
- column_data ( flop_b QN ) ( wide_gate A )
  + ROUTED M7 ( 2128 1500 ) ( * 4000 ) ;
- side_data ( flop_c QN ) ( inverter_b A )
  + ROUTED M6 ( 4000 640 ) ( 6000 * ) ;
END NETS

END DESIGN
