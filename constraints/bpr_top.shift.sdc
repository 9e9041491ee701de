# bpr_top in scan shift mode, for sign-off

# Tester clocks and scan port budget
# All three clocks shift at 100 MHz, and the scan ports get 3.0 ns outside.
set core_period 10000
set d2d_period 10000
set reg_period 10000
set core_setup_uncertainty 300
set d2d_setup_uncertainty 300
set reg_setup_uncertainty 300
set scan_port_share 0.3

# Shift mode: scan enable is held high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester drives the resets straight through the bypass muxes.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bpr_top.sdc]
