// Three of eight cells are SLVT (37.5%), over the 25% limit
module bpr_slice (clk_core, a, b, y);
  input clk_core;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv1 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv2 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u_buf1 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L u_inv3 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_R \state_q$_DFF_P_  (.CLK(clk_core), .D(n7), .QN(y));
endmodule
