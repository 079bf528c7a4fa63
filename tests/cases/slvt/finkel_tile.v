// For the SLVT share check: 2 of 5 cells are SLVT (40%).
module finkel_tile (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 INVx1_ASAP7_75t_SL _1_ (.A(a), .Y(n1));
 NAND2xp33_ASAP7_75t_SL _2_ (.A(n1), .B(b), .Y(n2));
 INVx1_ASAP7_75t_L _3_ (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_R _4_ (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R \out_buf (.A(n4), .Y(y));
endmodule
