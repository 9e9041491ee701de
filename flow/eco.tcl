# Timing ECO on the routed database: setup margin for the partition's copies at the top
# The partition is repaired on extracted wires to the setup slack that its ECO settings
# give (eco_setup_margin in flow/LEVEL.eco.tcl, in ps). Flat timing of the whole die read
# some partition paths worse than the partition alone, since there the timer counted
# more gates whose inputs switch together; the margin is meant to keep the flat timing
# met. Hold keeps the 5 ps of the routing stage. The repair places only the cells that
# it adds or changes, and routes only their nets again.
source flow/scenes.tcl
source flow/$design.eco.tcl
load_scenes 9_detail_route

# Repair on extracted wires
if {$eco_setup_margin > 0} {
  routed_repair $eco_setup_margin 5 4 $platform/rcx_patterns.rules
} else {
  puts "eco: no setup margin is set for $design, so the routed database is kept as it is"
}
check_antennas -report_file $report_dir/10_eco.antenna.rpt

save_stage 10_eco
report_scene_slack 10_eco
report_hold_conflicts 10_eco
