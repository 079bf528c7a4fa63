// For the SLVT share check: 2 of 5 logic cells are SLVT (40%), 20% if the 5 RVT spares were counted.
module finkel_tile (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire spare_c0_low_0;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 INVx1_ASAP7_75t_SL _1_ (.A(a), .Y(n1));
 NAND2xp33_ASAP7_75t_SL _2_ (.A(n1), .B(b), .Y(n2));
 INVx1_ASAP7_75t_L _3_ (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_R _4_ (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R \out_buf (.A(n4), .Y(y));
 TIELOx1_ASAP7_75t_R spare_c0_tie_0 (.L(spare_c0_low_0));
 INVx1_ASAP7_75t_R spare_c0_inv1_0 (.A(spare_c0_low_0));
 NAND2xp5_ASAP7_75t_R spare_c0_nand2_0 (.A(spare_c0_low_0), .B(spare_c0_low_0));
 AO22x1_ASAP7_75t_R spare_c0_ao22_0 (.A1(spare_c0_low_0), .A2(spare_c0_low_0), .B1(spare_c0_low_0), .B2(spare_c0_low_0));
 SDFHx1_ASAP7_75t_R spare_c0_flop_0 (.CLK(spare_c0_low_0), .D(spare_c0_low_0), .SE(spare_c0_low_0), .SI(spare_c0_low_0));
endmodule
