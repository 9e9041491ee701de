# Global and detailed routing of the top
source flow/top/backend.tcl
load_corners 7_cts

# Global routing
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
with_output_to_variable route_log {
  global_route -congestion_report_file $report_dir/8_route.congestion.rpt -verbose
}
puts $route_log
set file [open $report_dir/8_route.global.rpt w]
puts $file $route_log
close $file

# The constraints pick the port budgets' reference register when they are read, so they
# are read once the wires are estimated. Picked without wires, it stood 9 ps after the
# mean arrival at FF on the routed top, and every input read 9 ps better for hold than
# sign-off found it.
estimate_parasitics -global_routing
read_built_timing
summarize_slack 8_route.global_clocks

# Repair on the global routes
# The wires now take their routed layers and detours, which moves both setup and hold.
# Cells that the repair adds or moves are routed again when the session closes. No
# electrical repair runs here: on the routes it added some 3,500 buffers, and sign-off's
# slew and load checks pass without them.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
summarize_slack 8_route.repaired_clocks

# Detailed routing
detailed_route -output_drc $report_dir/8_route.drc.rpt -verbose 1
save_stage 8_route
