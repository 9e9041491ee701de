// The good case with the scan enable of flop4 tied low
module scan_case (clk_core, rst_core_n, scan_en, data_in, scan_in, scan_out);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock_buffered;
 wire clock_gated;
 wire enable;
 wire in0;
 wire q0;
 wire q0_inverted;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire tie_low;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk_core), .Y(clock_buffered));
 AND2x2_ASAP7_75t_R enable_logic (.A(data_in), .B(rst_core_n), .Y(enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clock_buffered), .ENA(enable), .SE(scan_en), .GCLK(clock_gated));

 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]), .Y(in0));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(clock_buffered), .D(data_in), .SE(scan_en), .SI(in0), .QN(q0));
 INVx1_ASAP7_75t_R chain_inverter (.A(q0), .Y(q0_inverted));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(clock_buffered), .D(data_in), .SE(scan_en), .SI(q0_inverted), .QN(q1));
 SDFHx1_ASAP7_75t_L flop2 (.CLK(clock_buffered), .D(data_in), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_R output_buffer0 (.A(q2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R flop3 (.CLK(clock_gated), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 SDFHx1_ASAP7_75t_SL flop4 (.CLK(clock_gated), .D(data_in), .SE(tie_low), .SI(q3), .QN(q4));
 SDFHx1_ASAP7_75t_R flop5 (.CLK(clock_gated), .D(data_in), .SE(scan_en), .SI(q4), .QN(q5));
 BUFx2_ASAP7_75t_R output_buffer1 (.A(q5), .Y(scan_out[1]));
endmodule
