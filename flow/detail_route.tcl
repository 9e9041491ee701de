# Detailed routing on the global routes, and hold on the extracted wires
source flow/scenes.tcl
load_scenes 8_global_route
set block [ord::get_db_block]

detailed_route -output_drc $report_dir/9_detail_route.drc.rpt -verbose 1

# Hold on extracted wires
# The estimates of the earlier stages read hold a few ps better than extraction does, so
# the endpoints that now miss get capture-side buffers as an ECO. The nets that the new
# buffers split, and those of cells that legalizing moved, lose their wires and are
# routed again.
extract_for_timing $platform/rcx_patterns.rules 1
if {[dict size [hold_misses 5]]} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  repair_hold_at_capture 9_detail_route 5
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "hold ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/9_detail_route.drc.rpt -verbose 1
  extract_for_timing $platform/rcx_patterns.rules 1
}
check_antennas -report_file $report_dir/9_detail_route.antenna.rpt

save_stage 9_detail_route
report_scene_slack 9_detail_route
report_hold_conflicts 9_detail_route
