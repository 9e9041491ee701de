# Flat timing cases: the 10 ns shift clock that every path meets
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_input_delay 50 -clock clk_core [get_ports in]
set_output_delay 100 -clock clk_core [get_ports out]
