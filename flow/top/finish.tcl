# Fill, the final database and the routed reports
source flow/top/backend.tcl
load_corners 9_eco
set block [ord::get_db_block]

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final.placement.rpt
save_stage final
write_verilog $build_dir/final.v

# Router violations left after fill
drt::check_drc -output_file $report_dir/final.drc.rpt

# Timing on extracted wires
# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_built_timing
report_clocks final

# Trunk wiring by layer
set file [open $report_dir/final.trunk.rpt w]
puts $file [format "%-28s %-12s %s" net rule "wire by layer (um)"]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} continue
  set lengths [dict create]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
  }
  set by_layer [lmap {layer length} [lsort -stride 2 $lengths] { format "%s %.1f" $layer [microns $length] }]
  puts $file [format "%-28s %-12s %s" [$net getName] [$rule getName] [join $by_layer ", "]]
}
close $file
