# Clock tree, then setup and hold repair on the slow and fast corners of every mode
source flow/scenes.tcl
load_scenes 6_detail_place 0
estimate_parasitics -placement

# Tree of clk_core
# Each SRAM clock pin sits behind its own clock gate. The builder balances every gated
# branch against the registers, so the SRAMs are clocked with them and not on a macro
# tree of their own; the clock report lists each macro pin against the register mean.
# The skew bound of 30 ps keeps the port registers well inside 5% of the period around
# the mean arrival, where their budgets count from.
build_clock_tree 30

# Port budgets against the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design

# Setup, then hold
# The capture-side pass keeps 5 ps of hold margin. The tool's own repair then mends only
# what that pass left, without its padding against coupling, which sign-off does not count.
repair_timing -setup
repair_hold_at_capture 7_cts 5
repair_timing -hold -hold_margin -0.01

detailed_placement
check_placement -verbose -report_file_name $report_dir/7_cts.placement.rpt
estimate_parasitics -placement

save_stage 7_cts
report_stage 7_cts
report_clock_sinks 7_cts
report_fanout_trees 7_cts {scan_en rst_core_n}
report_hold_conflicts 7_cts
