# Global placement: a first pass to stitch the scan chains, then a timing-driven pass
source flow/common.tcl
load_stage 3_scan_swap

global_placement -density $place_density
source flow/scan_stitch.tcl

global_placement -timing_driven -skip_initial_place -density $place_density
global_connect

save_stage 4_global_place
write_verilog $build_dir/4_global_place.v
report_placed_timing 4_global_place
