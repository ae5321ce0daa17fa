module dsk_lane (a,
    y);
 input a;
 output y;

 wire n0;
 wire n1;
 wire n2;

 TAPCELL_ASAP7_75t_SL tap_0 ();
 BUFx2_ASAP7_75t_SL fast_0 (.A(a),
    .Y(n0));
 INVx1_ASAP7_75t_SL fast_2 (.A(n0),
    .Y(n1));
 INVx1_ASAP7_75t_R regular_0 (.A(n1),
    .Y(n2));
 TIELOx1_ASAP7_75t_R tie_0 (.L(y));
 fakeram_256x64 memory_0 ();
endmodule
