# bpr_top in functional mode, for sign-off

# 900 MHz grade
set core_period 1111
set core_setup_uncertainty 33

# Mission mode: scan enable is held low by the tester interface.
set_case_analysis 0 [get_ports scan_en]
# Mission mode: the synchronized resets are used, not the reset pins directly.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] bpr_top.sdc]

# With scan_en at 0, scan_out only follows the last flop of each chain and nothing
# samples it. The tester reads it while shifting, which the shift mode times.
set_false_path -to [get_ports scan_out*]

# With scan_en at 0, every scan flop takes its functional input and ignores scan_in.
# The tester drives scan_in while shifting, which the shift mode times.
set_false_path -from [get_ports scan_in*]
