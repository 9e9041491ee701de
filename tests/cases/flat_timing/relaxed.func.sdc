# Flat timing cases: a 1 ns clock that every path meets
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay 50 -clock clk_core [get_ports in]
set_output_delay 100 -clock clk_core [get_ports out]
