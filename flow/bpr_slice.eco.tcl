# bpr_slice settings of the timing ECO on the routed database (flow/eco.tcl)

# Setup slack to reach, in ps. Flat timing of the whole die, with the top's clock tree in
# front of each copy, read a ripple-carry path of the lease agent 46 ps worse than the
# partition alone did (-12.1 ps flat against +33.9 ps alone, on the routed databases of
# commit f90cfd0), because the timer counted more gates there whose inputs switch
# together.
set eco_setup_margin 50
