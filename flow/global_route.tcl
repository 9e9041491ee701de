# Global routing, and timing repair on the routes
source flow/scenes.tcl
load_scenes 7_cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Vias at macro pins
# The regfiles' pins lie 24 nm from the macros' own supply bars on M4, so a via dropped
# onto a pin puts its M4 pad too close to a bar. A strip along each pin edge, on the
# layers above and below the pins, keeps vias one track out and leaves the pins to M4.
set outside [expr {round(0.02 * $dbu)}]
set inside [expr {round(0.3 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  set transform [$inst getTransform]
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set pin [odb::Rect]
        $pin init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $pin
        if {[$pin xMin] == [$outline xMin]} {
          set side west
        } elseif {[$pin xMax] == [$outline xMax]} {
          set side east
        } else {
          continue
        }
        set key [list $side [[$box getTechLayer] getName]]
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] low high
          dict set spans $key [list [expr {min($low, [$pin yMin])}] [expr {max($high, [$pin yMax])}]]
        } else {
          dict set spans $key [list [$pin yMin] [$pin yMax]]
        }
      }
    }
  }
  dict for {key span} $spans {
    lassign $key side layer_name
    lassign $span low high
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$side eq "west"} {
      set x0 [expr {[$outline xMin] - $outside}]
      set x1 [expr {[$outline xMin] + $inside}]
    } else {
      set x0 [expr {[$outline xMax] - $inside}]
      set x1 [expr {[$outline xMax] + $outside}]
    }
    foreach level [list [expr {[$layer getRoutingLevel] - 1}] [expr {[$layer getRoutingLevel] + 1}]] {
      set neighbour [[ord::get_db_tech] findRoutingLayer $level]
      if {$neighbour eq "NULL"} continue
      odb::dbObstruction_create $block $neighbour $x0 [expr {$low - $dbu / 10}] $x1 [expr {$high + $dbu / 10}]
      incr strips
    }
  }
}
puts "via strips at macro pin edges: $strips"

# Routes
# Each layer keeps a quarter of its tracks back for the detailed router, as the platform does.
set_global_routing_layer_adjustment M2-M5 0.25
with_output_to_variable route_log {
  global_route -congestion_report_file $report_dir/8_global_route.congestion.rpt -verbose
}
puts $route_log
set summary [open $report_dir/8_global_route.route.rpt w]
puts $summary $route_log
close $summary
estimate_parasitics -global_routing

# Repair on the routes
# Hold as at the tree: the capture side first, then the tool without its padding.
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold_at_capture 8_global_route 5
repair_timing -hold -hold_margin -0.01
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

check_antennas -report_file $report_dir/8_global_route.antenna.rpt
save_stage 8_global_route
report_stage 8_global_route
report_hold_conflicts 8_global_route
