// Partition of the flat timing cases: two flops with an inverter between them
module case_part (clk_core, in, out);
 input clk_core;
 input in;
 output out;

 wire n1;
 wire n2;
 wire q;

 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_core), .D(in), .QN(n1));
 INVx1_ASAP7_75t_R i1 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk_core), .D(n2), .QN(q));
 BUFx2_ASAP7_75t_R o1 (.A(q), .Y(out));
endmodule
