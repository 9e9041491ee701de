# bpr_lease settings of the timing ECO on the routed database (flow/eco.tcl)

# Setup slack to reach, in ps. The lease partition met flat timing of the whole die
# without a margin of its own, so its routed database is kept as it is.
set eco_setup_margin 0
