# Hold ECO on the routed top
source flow/top/backend.tcl
source $::env(PNR_HOOKS)/layout.tcl
load_corners 8_route
read_built_timing

# Hold on extracted wires
# The route stage repairs hold on the global routes only. Extracted, a scan input into
# the register port then read +1.3 ps of hold at FF in sign-off and -2.2 ps in flat
# timing, where the route stage had seen 5 ps. The routed top is therefore repaired
# again on its extracted wires, to a hold margin that covers that difference with
# room. Setup keeps the slack it has.
set eco_hold_margin 10.0
routed_repair 0 $eco_hold_margin 4 $platform/rcx_patterns.rules

save_stage 9_eco
report_clocks 9_eco
