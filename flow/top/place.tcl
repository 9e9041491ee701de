# Placement of the top's own cells in the channels, rims and bays, repair, placed timing
source flow/top/common.tcl
source $::env(PNR_HOOKS)/layout.tcl
load_stage 3_scan_swap
set block [ord::get_db_block]

# Repairs keep to the slew, load and fanout limits of the libraries and constraints, with
# no sharper edges asked of the wires that cross the partitions. The setting stays with
# the database for the later stages.
skip_noise_repair

# Global placement
# The blockages of the floorplan keep every cell off the partitions, so the top's cells
# settle in the channels, rims and bays. A ring station or broadcast stage is one register
# stage on a path that spans its pitch, and it may settle at either end of that path with
# the same wire. A first pass places the scan flops for stitching, and the timing-driven
# pass starts from it.
global_placement -density $place_density
source flow/top/scan_stitch.tcl
global_placement -timing_driven -skip_initial_place -density $place_density
global_connect
save_stage 4_global_place

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_tie_fanout
repair_design
global_connect
save_stage 5_repair

# Detailed placement
detailed_placement
check_placement -verbose -report_file_name $report_dir/6_detail_place.placement.rpt
save_stage 6_detail_place
write_verilog $build_dir/6_detail_place.v

# Placed timing at SS with ideal clocks
# The constraints carry the 5% derates and the setup uncertainty of each clock.
estimate_parasitics -placement
set timing $report_dir/6_detail_place.timing.rpt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_design_area > $report_dir/6_detail_place.area.rpt
report_cell_usage -verbose >> $report_dir/6_detail_place.area.rpt

# Setup by path group: the three clocks, the bounded crossings between them and the
# recovery of the reset synchronizers. The paths of the test controls and scan ports
# belong to those groups, and get lines of their own as well.
proc summarize {report label args} {
  set worst [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  set failing [find_timing_paths -path_delay max {*}$args -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
  puts $report [format "%-18s %10s %12.1f %10d" $label $slack $total [llength $failing]]
}

set groups [open $report_dir/6_detail_place.clocks.rpt w]
puts $groups [format "%-18s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
foreach group {clk_core clk_d2d clk_reg {path delay} asynchronous} {
  summarize $groups $group -path_group [list $group]
}
summarize $groups "scan_en, test_mode" -from [get_ports {scan_en test_mode}]
summarize $groups "scan_in" -from [get_ports scan_in*]
summarize $groups "scan_out" -to [get_ports scan_out*]
close $groups

# Channels and rims as placed
set channels [open $report_dir/6_detail_place.channels.rpt w]
set core [$block getCoreArea]
foreach west [lrange $partition_order 0 end-1] east [lrange $partition_order 1 end] {
  set width [microns [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
  puts $channels [format "channel  %-9s| %-9s %7.3f um" $west $east $width]
}
foreach name $partition_order {
  set box [[$block findInst $name] getBBox]
  puts $channels [format "rims     %-19s %7.3f um south, %.3f um north" $name \
    [microns [expr {[$box yMin] - [$core yMin]}]] [microns [expr {[$core yMax] - [$box yMax]}]]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach name $partition_order {
    set box [[$block findInst $name] getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      incr intruders
    }
  }
}
puts $channels "standard cells over partitions: $intruders"
close $channels

# Static drop of the top grid
# The partitions' timing views carry no power, so this counts the top's own cells and
# FIFOs only. Each rail is fed at its bump points.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set drop [open $report_dir/6_detail_place.drop.rpt w]
foreach net {VDD VSS} {
  with_output_to_variable result {
    analyze_power_grid -net $net -vsrc $build_dir/bumps.$net.vsrc -voltage_file $report_dir/6_detail_place.$net.voltage.csv
  }
  puts $drop $result
}
close $drop
