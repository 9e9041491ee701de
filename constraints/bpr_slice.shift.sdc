# bpr_slice in scan shift mode, for sign-off

# Tester clock and scan port budget
set core_period 10000
set core_setup_uncertainty 300
set scan_port_delay 3000
set shift_mode 1

# Shift mode: scan enable is held high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bpr_slice.sdc]
