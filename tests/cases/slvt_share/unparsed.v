// Behavioural code where a netlist is expected
module bpr_slice (clk_core, a, y);
  input clk_core;
  input a;
  output y;
  reg y;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  always @(posedge clk_core) y <= n1;
endmodule
