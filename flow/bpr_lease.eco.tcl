# bpr_lease settings of the timing ECO on the routed database (flow/eco.tcl)

# Setup slack to reach, in ps. The partition's worst paths start at an estimate bank's
# read data, and every SRAM path keeps 20 ps at SS at 1.0 GHz because the SRAMs have
# typical timing views only. The margin holds that with 5 ps to spare against layout
# changes; a routed database that already meets it is kept as it is.
set eco_setup_margin 25
