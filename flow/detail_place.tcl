# Detailed placement and the placed timing reports
source flow/common.tcl
load_stage 5_repair

detailed_placement
check_placement -verbose -report_file_name $report_dir/6_detail_place.placement.rpt

save_stage 6_detail_place
write_verilog $build_dir/6_detail_place.v
report_placed_timing 6_detail_place
