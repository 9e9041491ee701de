# bpr_slice stepping B in functional mode, for sign-off

# Grade
# Stepping B carries the change that the base's A3 reserve was kept for, so its A3
# compare is timed against the plain period.
set core_period 1111
set core_setup_uncertainty 33
set eco_reserve 0

# Mission mode: scan enable is held low by the tester interface.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bpr_slice.sdc]
