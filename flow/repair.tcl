# Electrical repair of the placed netlist: port buffers, tie cells, slew, capacitance and fanout
source flow/common.tcl
load_stage 4_global_place

estimate_parasitics -placement
buffer_ports
repair_tie_fanout
repair_design
global_connect

save_stage 5_repair
