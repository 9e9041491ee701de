# bpr_lease settings of the timing ECO on the routed database (flow/eco.tcl)

# Setup slack to reach, in ps. The worst path starts at an estimate bank's read data,
# and the specification keeps 20 ps at SS at 1.0 GHz on every SRAM path, because the
# SRAMs have typical timing views only. The routed database of the lease engine with the
# reclaim scan's half-wrap counts read +17.6 ps there, so the partition is repaired to
# 25 ps.
set eco_setup_margin 25
