VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_unknown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 216 1080 ) N ;
    - handmade_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - net1 ( _101_ Y ) ( hold1 A ) + USE SIGNAL ;
END NETS
END DESIGN
