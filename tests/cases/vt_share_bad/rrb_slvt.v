module rrb_slvt (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 TAPCELL_ASAP7_75t_L TAP_1 ();
 TAPCELL_ASAP7_75t_L TAP_2 ();
 TAPCELL_ASAP7_75t_L TAP_3 ();
 TAPCELL_ASAP7_75t_L TAP_4 ();
 INVx1_ASAP7_75t_SL u_inv_a (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inv_b (.A(b),
    .Y(n2));
 NAND2xp5_ASAP7_75t_SL u_nand (.A(n1),
    .B(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L u_buf_0 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_R u_buf_1 (.A(n4),
    .Y(n5));
 INVx1_ASAP7_75t_R u_inv_1 (.A(n5),
    .Y(n6));
 INVx1_ASAP7_75t_R \u_inv_2  (.A(n6),
    .Y(y));
 DECAPx1_ASAP7_75t_R DECAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
 TIEHIx1_ASAP7_75t_L \u_tie  (.H());
endmodule
