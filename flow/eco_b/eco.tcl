# Stepping B as an ECO on the routed base slice
source flow/scenes.tcl
source flow/$design.eco.tcl

# Stepping B times its A3 compare against the plain period, as its sign-off does.
dict set mode_files func constraints/${design}_b_ghz.func.sdc
dict set mode_presets flow {eco_reserve 0}
load_scenes final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The base is read from its own folder, and everything from here on is written to the
# stepping-B folder.
set build_dir build/${design}_b
set report_dir $build_dir/reports
file mkdir $report_dir

# Base as routed
remove_fillers
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Patched netlist
# The netlist carries the base's scan chains, so only the functional change differs.
global_route -start_incremental
adopt_netlist $build_dir/eco/$design.scan.v

# Cells that the edit brought, or took over with another master or place
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base $name]} {
    lassign [dict get $base $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  dict set changed $name $inst
}

# Legal sites for those cells alone
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name record} $base {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne [lindex $record 2]} {
    $inst setPlacementStatus [lindex $record 2]
  }
}

set new_flops {}
dict for {name inst} $changed {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $base $name]} {
    lappend new_flops $inst
  }
}

# Drivers and distances
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# Clock leaves
# Each new flop is moved to the leaf with the fewest sinks among those that clock the
# flops within 10 um of it and come from the same root or clock gate. No clock cell is
# added or moved, so the tree stays as built.
proc clock_source {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc sinks {net flop} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} { incr count }
  }
  return $count
}

set touched {}
set leaf_report [open $report_dir/eco_b.clock.rpt w]
puts $leaf_report [format "%-44s %-28s %6s %-28s %6s" flop "leaf as adopted" sinks "leaf chosen" sinks]
set reach [expr {10 * $dbu}]
foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set adopted [$clock_pin getNet]
  set source [clock_source $adopted]
  set chosen $adopted
  set fewest [sinks $adopted $flop]
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![[$inst getMaster] isSequential] || [distance $inst $flop] > $reach} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [clock_source $leaf] ne $source} continue
    if {[sinks $leaf $flop] < $fewest} {
      set chosen $leaf
      set fewest [sinks $leaf $flop]
    }
  }
  if {$chosen ne $adopted} {
    $clock_pin disconnect
    $clock_pin connect $chosen
    dict set touched [$adopted getName] $adopted
  }
  dict set touched [$chosen getName] $chosen
  puts $leaf_report [format "%-44s %-28s %6d %-28s %6d" [$flop getName] [$adopted getName] \
    [sinks $adopted $flop] [$chosen getName] $fewest]
}
close $leaf_report

# Scan chains
# The flop or scan input that drives a scan input, through buffers and inverters
proc chain_driver {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc chain_links {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
      dict set links [$inst getName] [chain_driver $net]
    }
  }
  return $links
}

# Each new flop goes between the two neighbouring flops of a chain whose link it lengthens
# least. The link's net, with any hold buffer on it, then feeds the new flop, and the new
# flop's output feeds the next flop of the chain.
set scan_report [open $report_dir/eco_b.scan.rpt w]
foreach flop $new_flops {
  set best ""
  dict for {name previous} [chain_links] {
    set next [$block findInst $name]
    set previous [$block findInst $previous]
    if {$previous eq "NULL" || $next eq $flop} continue
    set detour [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
    if {$best eq "" || $detour < [lindex $best 0]} {
      set best [list $detour $previous $next]
    }
  }
  lassign $best detour previous next
  set link [[$next findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect $output
  dict set touched [$link getName] $link
  dict set touched [$output getName] $output
  puts $scan_report [format "%s between %s and %s, link %.1f um longer" [$flop getName] \
    [$previous getName] [$next getName] [expr {double($detour) / $dbu}]]
}

# Chain report, in the form of the base's scan stage
set links [chain_links]
set following {}
dict for {name previous} $links {
  dict set following $previous $name
}
set chain_report [open $report_dir/4_scan_chains.rpt w]
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
foreach scan_in [lsort -dictionary $scan_inputs] {
  regexp {\[(\d+)\]} $scan_in -> chain
  set flops {}
  set name $scan_in
  while {[dict exists $following $name]} {
    set name [dict get $following $name]
    lappend flops $name
  }
  set last [chain_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$last ne [lindex $flops end]} {
    error "scan chain $chain ends at [lindex $flops end], but scan_out\[$chain\] is driven from $last"
  }
  foreach flop $new_flops {
    set position [lsearch -exact $flops [$flop getName]]
    if {$position >= 0} {
      puts $scan_report "[$flop getName]: chain $chain, flop [expr {$position + 1}] of [llength $flops]"
    }
  }
  puts $chain_report "chain $chain: [llength $flops] flops"
}
close $chain_report
close $scan_report

# Routes of the changed nets
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "stepping B: [dict size $changed] cells placed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_b.drc.rpt -verbose 1

# Repair on extracted wires, to the base's margins
routed_repair $eco_setup_margin 5 4 $platform/rcx_patterns.rules
check_antennas -report_file $report_dir/eco_b.antenna.rpt

# Fill
# Plain fillers only, as in the base: a decap cell placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $report_dir/final.placement.rpt

# Checks
check_routed_drc $report_dir/final.drc.rpt
check_antennas -report_file $report_dir/final.antenna.rpt

# Views
save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# Cells against the base
# The frozen check of sign-off lists these cells, so the report names each of them.
set kinds {added {} removed {} resized {} moved {}}
set final {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set final $name 1
  if {![dict exists $base $name]} {
    dict lappend kinds added $name
    continue
  }
  lassign [dict get $base $name] master location
  if {$master ne [[$inst getMaster] getName]} { dict lappend kinds resized $name }
  if {$location ne [$inst getLocation]} { dict lappend kinds moved $name }
}
dict for {name record} $base {
  if {![dict exists $final $name]} { dict lappend kinds removed $name }
}
set file [open $report_dir/eco_b.cells.rpt w]
dict for {kind names} $kinds {
  puts $file [format "cells %-8s %5d" $kind [llength $names]]
}
dict for {kind names} $kinds {
  puts $file "\n$kind:"
  foreach name [lsort -dictionary $names] {
    puts $file "  $name"
  }
}
close $file

# Timing on extracted parasitics
extract_for_spef $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
report_clock_sinks final
report_hold_conflicts final
report_checks -path_delay max -scenes func_slow -to [get_cells {u_decision.a4_admit_if_*}] \
  -fields {slew cap fanout} -digits 1 > $report_dir/final.a3.rpt
