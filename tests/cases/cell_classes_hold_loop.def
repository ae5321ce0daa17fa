VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_hold_loop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - _20_ INVx1_ASAP7_75t_R + PLACED ( 10000 20250 ) N ;
    - _21_ INVx1_ASAP7_75t_R + PLACED ( 11000 20250 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 20250 ) N ;
    - flop_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21000 20250 ) N ;
    - _12_ TIELOx1_ASAP7_75t_R + PLACED ( 22500 20520 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - ring1 ( _20_ Y ) ( _21_ A ) ( hold1 A ) + USE SIGNAL ;
    - ring2 ( _21_ Y ) ( _20_ A ) + USE SIGNAL ;
    - net3 ( hold1 Y ) ( flop_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net4 ( _12_ L ) ( flop_q\[0\]$_DFF_P_ SE ) ( flop_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - q_out ( flop_q\[0\]$_DFF_P_ QN ) ( PIN q_out ) + USE SIGNAL ;
END NETS
END DESIGN
