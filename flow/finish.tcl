# Fill, final checks and views, and timing on extracted parasitics
source flow/scenes.tcl
load_scenes 10_eco

# Fill
# Plain fillers of each threshold only: a decap cell placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $report_dir/final.placement.rpt

# Checks
check_routed_drc $report_dir/final.drc.rpt
check_antennas -report_file $report_dir/final.antenna.rpt

# Views
# They are written ahead of extraction, which drops the router's patches. Fillers and
# taps hold no logic, so the netlist leaves them out.
save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# Timing on extracted parasitics
# Faults of the wiring are left to the router's report above, so that a layout with
# markers is still timed.
extract_for_spef $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
report_clock_sinks final
report_hold_conflicts final
