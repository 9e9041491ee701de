# Hold ECO on the routed top
source flow/top/backend.tcl
source $::env(PNR_HOOKS)/layout.tcl
load_corners 8_route
extract_for_timing $platform/rcx_patterns.rules 1
read_built_timing

# Hold on extracted wires
# The route stage repairs hold on the global routes only. Extracted, a scan input into
# the register port then read +1.3 ps of hold at FF in sign-off and -2.2 ps in flat
# timing, where the route stage had seen 5 ps. The routed top is therefore repaired
# again on its extracted wires. Flat timing also counts the partitions' registers into
# the mean clock arrival and reads port hold about 5 ps worse than the flow and sign-off
# do, so the margin covers that with room. Setup keeps the slack it has.
set eco_hold_margin 10.0
routed_repair 0 $eco_hold_margin 4 $platform/rcx_patterns.rules

save_stage 9_eco
report_clocks 9_eco
