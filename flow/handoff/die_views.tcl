# LEF and one corner's timing model of the routed die
source flow/handoff/views.tcl
set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir

# Constraints without the port drivers
# The model would count the driving cell of each clock port into every arc (about 25 ps),
# so the lines that set it are left out of a copy of the constraints.
set source [open constraints/bpr_top.sdc]
set lines [split [read $source] \n]
close $source
set sdc_file $work_dir/bpr_top_$corner.sdc
set copy [open $sdc_file w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The LEF does not depend on the corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/bpr_top.lef
}
write_timing_model -library_name bpr_top_$corner -cell_name bpr_top $out_dir/bpr_top_$corner.lib
