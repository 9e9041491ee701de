# Stepping B: the base's routed top with the slices' stepping-B views
# The start is the base's routed top after its hold ECO, before fill. The slice's outline,
# pins and clock pin are frozen, so its stepping-B LEF equals the base's and the top's
# layout stands as it is. Only the slice's timing views change, so the top is timed again
# on its extracted wires and repaired where the new views need it.
source flow/top/backend.tcl
source $::env(PNR_HOOKS)/layout.tcl
read_corner_views
read_db $::env(TOP_START_DB)
read_timing
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Timing on extracted wires
extract_for_timing $platform/rcx_patterns.rules 1
read_built_timing
summarize_slack 9_eco.start

# Repair
# The same margins as the base's hold ECO, so that the two revisions are judged alike.
# Cells that already meet them are left alone.
set eco_hold_margin 10.0
routed_repair 0 $eco_hold_margin 4 $platform/rcx_patterns.rules

save_stage 9_eco
report_clocks 9_eco
