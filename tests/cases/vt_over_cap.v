// Netlist over the SLVT cap and under the RVT floor: 5 SLVT, 3 LVT and 2 RVT cells

module vt_over_cap (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire q;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf1 (.A(n2), .Y(n3));
 NOR2xp33_ASAP7_75t_SL u_nor (.A(n3), .B(a), .Y(n4));
 INVx2_ASAP7_75t_SL u_inv2 (.A(n4), .Y(n5));
 AND2x2_ASAP7_75t_L u_and (.A(n5), .B(b), .Y(n6));
 OR2x2_ASAP7_75t_L u_or (.A(n6), .B(a), .Y(n7));
 BUFx2_ASAP7_75t_L u_buf2 (.A(n7), .Y(n8));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n8), .QN(q));
 INVx1_ASAP7_75t_R u_inv3 (.A(q), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
 DECAPx2_ASAP7_75t_R u_decap ();
endmodule
