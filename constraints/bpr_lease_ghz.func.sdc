# bpr_lease in functional mode at the 1.0 GHz grade, for sign-off

# 1.0 GHz grade
set core_period 1000
set core_setup_uncertainty 30

# Mission mode: scan enable is held low by the tester interface.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bpr_lease.sdc]
