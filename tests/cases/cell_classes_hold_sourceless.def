VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_classes_hold_sourceless ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 12 ;
    - input1 BUFx3_ASAP7_75t_R + SOURCE TIMING + PLACED ( 500 20250 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1000 20250 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 20250 ) N ;
    - flop_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21000 20250 ) N ;
    - _10_ INVx1_ASAP7_75t_R + PLACED ( 23000 20250 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 20250 ) N ;
    - output2 BUFx3_ASAP7_75t_R + SOURCE TIMING + PLACED ( 39000 20250 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 19000 20520 ) N ;
    - _12_ TIELOx1_ASAP7_75t_R + PLACED ( 22500 20520 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 216 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 324 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( flop_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net3 ( hold2 Y ) ( flop_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net4 ( _12_ L ) ( flop_q\[0\]$_DFF_P_ SE ) ( flop_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - net5 ( flop_q\[0\]$_DFF_P_ QN ) ( _10_ A ) + USE SIGNAL ;
    - net6 ( _10_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - net7 ( rebuffer1 Y ) ( output2 A ) + USE SIGNAL ;
    - q_out ( output2 Y ) ( PIN q_out ) + USE SIGNAL ;
END NETS
END DESIGN
