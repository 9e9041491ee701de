# bpr_top in scan shift mode at the 1.0 GHz grade, the same as at 900 MHz

source [file join [file dirname [info script]] bpr_top.shift.sdc]
