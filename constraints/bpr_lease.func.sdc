# bpr_lease in functional mode, for sign-off

# 900 MHz grade
set core_period 1111
set core_setup_uncertainty 33

# Mission mode: scan enable is held low by the tester interface.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bpr_lease.sdc]
