# Checks of a placed partition: constraints that match nothing, unconstrained endpoints,
# macros that are misplaced or overlap, and supplies left open. Exits 1 on any fault.
# Cells are not yet legal after global placement, so the grid is checked as a floorplan.
source flow/common.tcl
read_views
read_db $build_dir/4_global_place.odb
set block [ord::get_db_block]
set faults {}

# Constraints
# Each object query of the constraints is counted while they are read. The queries run
# inside the signoff helper too, where an empty answer is expected, so only those made
# by the constraint file itself are judged.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query __$query
  proc $query {args} [string map [list QUERY $query] {
    set found [__QUERY {*}$args]
    if {![llength $found] && [info level] == 1 && [string match *.sdc [info script]]} {
      lappend ::faults "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_timing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename __$query $query
}

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops
}
foreach line [split $setup_report \n] {
  if {[string trim $line] ne ""} { lappend faults "timing setup: [string trim $line]" }
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro not fixed: $name ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro outside the core: $name"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro off the manufacturing grid: $name"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros overlap: $name and $other_name"
    }
  }
  lappend macros [list $name $box]
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin open: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning -error_file $report_dir/check_place.$supply.rpt} message]} {
    lappend faults "supply grid of $supply: $message"
  }
}

set report [open $report_dir/check_place.rpt w]
foreach fault $faults { puts $report $fault }
puts $report "[llength $faults] faults"
close $report
puts "check_place: [llength $faults] faults"
foreach fault [lrange $faults 0 19] { puts "  $fault" }
exit [expr {[llength $faults] > 0}]
