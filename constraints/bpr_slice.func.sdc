# bpr_slice in functional mode, for sign-off

# Mission mode: scan enable is held low by the tester interface.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bpr_slice.sdc]
