// Flat timing case: the top of case_top.v with an instance of a module that no netlist defines
module case_top (clk_core, in, out);
 input clk_core;
 input in;
 output out;

 wire a;
 wire mid;
 wire spare;

 BUFx2_ASAP7_75t_R b_in (.A(in), .Y(a));
 case_part u_part0 (.clk_core(clk_core), .in(a), .out(mid));
 case_part u_part1 (.clk_core(clk_core), .in(mid), .out(out));
 missing_block u_missing (.in(mid), .out(spare));
endmodule
