VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsk_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 43200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 560 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - memory_0 fakeram_256x64 + FIXED ( 6480 540 ) N ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - fast_1 NAND2xp33_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 486 0 ) N ;
    - regular_0 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 1026 0 ) N ;
    - decap_0 DECAPx10_ASAP7_75t_SL + PLACED ( 1134 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 2322 0 ) N ;
    - fill_1 FILLER_ASAP7_75t_SL + PLACED ( 2430 0 ) N ;
    - fill_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 2538 0 ) N ;
    - fill_3 FILLER_ASAP7_75t_SL + PLACED ( 2592 0 ) N ;
END COMPONENTS
END DESIGN
