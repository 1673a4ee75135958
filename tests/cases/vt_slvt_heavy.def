# Four of ten cells SLVT and a core far larger than its cells, so that the threshold
# and utilization check fails on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - gate_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - gate_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - gate_2 NOR2xp33_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - gate_3 INVx1_ASAP7_75t_SL + PLACED ( 2700 540 ) N ;
    - gate_4 NAND2xp5_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - gate_5 NOR2xp33_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
    - gate_6 INVx1_ASAP7_75t_L + PLACED ( 2160 810 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
