# Clock trees of the top: the clk_core trunk and taps, local trees, balance, repair
source flow/top/backend.tcl
load_corners 6_detail_place
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_estimate_layer

proc new_buffer {master name x y} {
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round(($x - [microns [$cell getWidth]] / 2) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc make_tap {label kind clock master x y} {
  global tap_inst tap_net tap_kind tap_clock
  set inst [new_buffer $master clock_tap_$label $x $y]
  dict set tap_inst $label $inst
  dict set tap_net $label [drive $inst ${clock}_tap_$label]
  dict set tap_kind $label $kind
  dict set tap_clock $label $clock
}

proc nearest {x labels} {
  global tap_x
  return [lindex [lsort -real -index 0 [lmap label $labels { list [expr {abs([dict get $tap_x $label] - $x)}] $label }]] 0 1]
}

proc center_x {inst} {
  set box [$inst getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Trunk row and taps
# The trunk runs along the middle of the north rim, as the power grid left its band free.
# Tap buffers stand in the first row above the partitions: one over each partition's clock
# pin, one at the head of each channel and one in each bay.
set core [$block getCoreArea]
set partition_top [tcl::mathfunc::max {*}[lmap name $partition_order { microns [[[$block findInst $name] getBBox] yMax] }]]
set trunk_y [expr {($partition_top + [microns [$core yMax]]) / 2}]
set tap_y [expr {$partition_top + $macro_halo}]
set root_pin [[$block findBTerm clk_core] getBBox]
set root_x [microns [expr {([$root_pin xMin] + [$root_pin xMax]) / 2}]]

set tap_x [dict create]
foreach name $partition_order {
  dict set tap_x $name [center_x [[$block findInst $name] findITerm clk_core]]
}
foreach west [lrange $partition_order 0 end-1] east [lrange $partition_order 1 end] {
  dict set tap_x channel_$west [microns [expr {([[[$block findInst $west] getBBox] xMax] + [[[$block findInst $east] getBBox] xMin]) / 2}]]
}
set lease_x0 [microns [[[$block findInst [lindex $partition_order 0]] getBBox] xMin]]
set east_x1 [microns [[[$block findInst [lindex $partition_order end]] getBBox] xMax]]
dict set tap_x gateway_bay [expr {$lease_x0 - $fifo_channel / 2}]
dict set tap_x register_bay [expr {($east_x1 + [microns [$core xMax]]) / 2}]
set regions [lmap label [dict keys $tap_x] { expr {$label in $partition_order ? [continue] : $label} }]

dict for {label x} $tap_x {
  if {$label in $partition_order} {
    make_tap $label partition clk_core $partition_tap_buffer $x $tap_y
  } else {
    make_tap $label region clk_core $region_tap_buffer $x $tap_y
  }
}

# Sinks to the taps
# A partition's clock pin hangs alone on its own tap. Every register of clk_core goes to
# the nearest channel or bay tap, which the tree builder then serves. Clock gates go to a
# tap of their own beside it, which gets no tree, so that a gate can lead its registers
# by the time that its gated branch takes.
set tap_sinks [dict create]
proc move_sink {iterm label} {
  global tap_net tap_sinks
  $iterm disconnect
  $iterm connect [dict get $tap_net $label]
  dict lappend tap_sinks $label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

set gate_feeds [dict create]
set core_net [[$block findBTerm clk_core] getNet]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    move_sink $iterm [$inst getName]
  } elseif {[is_gate $inst]} {
    set region [nearest [center_x $inst] $regions]
    if {![dict exists $tap_inst ${region}_gates]} {
      make_tap ${region}_gates gates clk_core $region_tap_buffer [dict get $tap_x $region] $tap_y
      dict set gate_feeds $region ${region}_gates
    }
    move_sink $iterm ${region}_gates
  } else {
    move_sink $iterm [nearest [center_x $inst] $regions]
  }
}

# Local clocks
# clk_d2d and clk_reg feed a tap at their pin for the registers and, where there are
# clock gates, another for the gates.
foreach {clock label} {clk_d2d d2d clk_reg reg} {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set box [$port getBBox]
  set x [expr {min(max([microns [$box xMin]], [microns [$core xMin]] + 1.0), [microns [$core xMax]] - 1.0)}]
  set y [microns [$box yMin]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set target [expr {[is_gate $inst] ? "${label}_gates" : $label}]
    if {![dict exists $tap_inst $target]} {
      make_tap $target [expr {[is_gate $inst] ? "gates" : "region"}] $clock $region_tap_buffer $x $y
      [[dict get $tap_inst $target] findITerm A] connect $net
    }
    move_sink $iterm $target
  }
}

# Trunk
# The arms stand at equal distances from the root, and the branches at equal distances
# from their arms, so every tap sees the same trunk delay up to the short run from its
# branch. Each arm splits its taps into a western and an eastern half.
proc span_middle {labels} {
  global tap_x
  set xs [lmap label $labels { dict get $tap_x $label }]
  return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

set sides [dict create west {} east {}]
foreach {label x} [lsort -real -index 1 -stride 2 $tap_x] {
  dict lappend sides [expr {$x < $root_x ? "west" : "east"}] $label
}
set arm_reach 0.0
dict for {side labels} $sides {
  if {[llength $labels] < 2} {
    error "the $side arm of the trunk has [llength $labels] tap(s), too few for two branches"
  }
  set arm_reach [expr {$arm_reach + abs([span_middle $labels] - $root_x) / 2}]
}
set branch_reach 0.0
set halves [dict create]
dict for {side labels} $sides {
  set arm_x [expr {$root_x + ($side eq "west" ? -$arm_reach : $arm_reach)}]
  dict set arm_position $side $arm_x
  set count [expr {[llength $labels] / 2}]
  dict set halves $side [list [lrange $labels 0 $count-1] [lrange $labels $count end]]
  foreach half [dict get $halves $side] {
    set branch_reach [expr {$branch_reach + abs([span_middle $half] - $arm_x) / 4}]
  }
}

set root [new_buffer $trunk_buffer clock_trunk_root $root_x $trunk_y]
[$root findITerm A] connect $core_net
set trunk_nets [list [drive $root clk_core_trunk]]
set trunk_insts [list $root]
dict for {side arm_x} $arm_position {
  set arm [new_buffer $trunk_buffer clock_trunk_$side $arm_x $trunk_y]
  [$arm findITerm A] connect [lindex $trunk_nets 0]
  set arm_net [drive $arm clk_core_$side]
  lappend trunk_insts $arm
  lappend trunk_nets $arm_net
  foreach half [dict get $halves $side] suffix {a b} offset [list -$branch_reach $branch_reach] {
    set branch [new_buffer $trunk_buffer clock_trunk_${side}_$suffix [expr {$arm_x + $offset}] $trunk_y]
    [$branch findITerm A] connect $arm_net
    set branch_net [drive $branch clk_core_${side}_$suffix]
    lappend trunk_insts $branch
    lappend trunk_nets $branch_net
    foreach label $half {
      [[dict get $tap_inst $label] findITerm A] connect $branch_net
      if {[dict exists $gate_feeds $label]} {
        [[dict get $tap_inst [dict get $gate_feeds $label]] findITerm A] connect $branch_net
      }
    }
  }
}

# Trunk and taps are placed once, and kept through the tree and repairs.
detailed_placement
foreach inst [concat $trunk_insts [dict values $tap_inst]] {
  $inst setPlacementStatus FIRM
}
create_ndr -name $trunk_rule -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}

# Trees below the FIFO clock gates
# ICGx1 alone gave an SRAM clock pin a 400 ps edge, so each gate's output gets its own
# buffer.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -apply_ndr none

# Register trees below the region taps
set tree_nets [lmap label [dict keys [dict filter $tap_kind value region]] { [dict get $tap_net $label] getName }]
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# Each tap is judged by when its registers see the clock at SS: a partition's tap by the
# late arrival at its pin plus the partition's insertion delay at that pin's slew, a
# region's by the mean late arrival at its registers, and a gate tap's by the mean at the
# SRAM pins behind its gates. The latest tap of a clock sets its target, and early taps
# get delay buffers ahead of them until they are within the tolerance of it. The first
# pass adds one buffer and measures it, and later passes add what the rest of the deficit
# needs, rounded, so that no tap overshoots the target by more than half a buffer. The
# target stays put, as a tap that overshoots would otherwise drag all others after it.
proc tap_latency {label} {
  global tap_kind tap_sinks tap_clock
  set kind [dict get $tap_kind $label]
  if {$kind eq "partition"} {
    set master [[[[ord::get_db_block] findInst $label] getMaster] getName]
    set pin [get_pins $label/clk_core]
    return [expr {[lindex [clock_arrival $pin slow] 1] + [insertion_delay $master slow [get_property $pin slew_max]]}]
  }
  set pins [dict get $tap_sinks $label]
  if {$kind eq "gates"} {
    set pins [gated_pins $pins]
  }
  set clock [dict get $tap_clock $label]
  set times [lmap pin $pins { lindex [clock_arrival [get_pins $pin] slow $clock] 1 }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# SRAM clock pins behind the gates whose clock pins are given
proc gated_pins {gate_pins} {
  set found {}
  foreach gate_pin $gate_pins {
    set pending [list [[[[ord::get_db_block] findInst [file dirname $gate_pin]] findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$inst findITerm Y] ne "NULL"} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $found
}

proc add_delay {label count} {
  global tap_inst tap_clock delay_buffer delay_count
  set tap [dict get $tap_inst $label]
  set input [$tap findITerm A]
  set y [microns [[$tap getBBox] yMin]]
  set stages {}
  for {set index 0} {$index < $count} {incr index} {
    dict incr delay_count $label
    set name ${label}_[dict get $delay_count $label]
    set stage [new_buffer $delay_buffer clock_delay_$name [center_x $tap] $y]
    [$stage findITerm A] connect [$input getNet]
    $input disconnect
    $input connect [drive $stage [dict get $tap_clock $label]_delay_$name]
    lappend stages $stage
  }
  return $stages
}

set balance [open $report_dir/7_cts.balance.rpt w]
set delay_count [dict create]
set target [dict create]
for {set pass 0} {$pass <= $balance_passes} {incr pass} {
  set early [dict create]
  foreach clock [lsort -unique [dict values $tap_clock]] {
    set latencies [dict create]
    dict for {label tap_of} $tap_clock {
      if {$tap_of eq $clock} { dict set latencies $label [tap_latency $label] }
    }
    if {$pass == 0} {
      dict set target $clock [tcl::mathfunc::max {*}[dict values $latencies]]
    }
    puts $balance [format "pass %d %s: target %.1f ps, %s" $pass $clock [dict get $target $clock] \
      [join [lmap {label time} $latencies { format "%s %.1f" $label $time }] ", "]]
    dict for {label time} $latencies {
      set deficit [expr {[dict get $target $clock] - $time}]
      if {$deficit <= $balance_tolerance} continue
      set count [expr {$pass == 0 ? 1 : round($deficit / $stage_delay)}]
      if {$count > 0} { dict set early $label $count }
    }
  }
  if {![dict size $early] || $pass == $balance_passes} break

  set first_stages {}
  dict for {label count} $early {
    set stages [add_delay $label $count]
    lappend first_stages [list [lindex $stages 0] [dict get $tap_clock $label]]
  }
  detailed_placement
  estimate_parasitics -placement
  if {$pass == 0} {
    set delays [lmap item $first_stages {
      lassign $item stage clock
      set name [$stage getName]
      expr {[lindex [clock_arrival [get_pins $name/Y] slow $clock] 1] - [lindex [clock_arrival [get_pins $name/A] slow $clock] 1]}
    }]
    set stage_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts $balance [format "delay stage %s: %.1f ps" $delay_buffer $stage_delay]
  }
}
close $balance

# The trunk, taps and delay stages are kept as built through the repairs, and so are the
# drops into the partitions.
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    lappend trunk_insts $inst
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}
dict for {label inst} $tap_inst {
  lappend trunk_insts $inst
  if {[dict get $tap_kind $label] eq "partition"} {
    lappend trunk_nets [dict get $tap_net $label]
  }
}
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# Timing repair at SS and FF
# Port budgets now count from the mean register latency, so the constraints are read again.
read_built_timing
estimate_parasitics -placement
summarize_slack 7_cts.unrepaired
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/7_cts.placement.rpt
save_stage 7_cts

# Reports after the tree
estimate_parasitics -placement
report_clocks 7_cts
report_cts -out_file $report_dir/7_cts.tree.rpt
