VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsk_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 43200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 42930 FS DO 560 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - memory_0 fakeram_256x64 + FIXED ( 6480 540 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 24300 0 ) N ;
    - decap_0 DECAPx10_ASAP7_75t_R + PLACED ( 0 42930 ) FS ;
    - decap_1 DECAPx10_ASAP7_75t_R + PLACED ( 1188 42930 ) FS ;
    - decap_2 DECAPx10_ASAP7_75t_R + PLACED ( 2376 42930 ) FS ;
    - decap_3 DECAPx10_ASAP7_75t_R + PLACED ( 3564 42930 ) FS ;
    - decap_4 DECAPx10_ASAP7_75t_R + PLACED ( 4752 42930 ) FS ;
    - decap_5 DECAPx10_ASAP7_75t_R + PLACED ( 5940 42930 ) FS ;
    - decap_6 DECAPx10_ASAP7_75t_R + PLACED ( 7128 42930 ) FS ;
    - decap_7 DECAPx10_ASAP7_75t_R + PLACED ( 8316 42930 ) FS ;
    - decap_8 DECAPx10_ASAP7_75t_R + PLACED ( 9504 42930 ) FS ;
    - decap_9 DECAPx10_ASAP7_75t_R + PLACED ( 10692 42930 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 11880 42930 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 11988 42930 ) FS ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 12096 42930 ) FS ;
    - fill_3 FILLER_ASAP7_75t_R + PLACED ( 12204 42930 ) FS ;
    - fill_4 FILLER_ASAP7_75t_R + PLACED ( 12312 42930 ) FS ;
END COMPONENTS
END DESIGN
