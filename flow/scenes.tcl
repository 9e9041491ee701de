# Set-up shared by the stages from the clock tree on: slow and fast corners of every mode
set design $::env(DESIGN)
set build_dir build/$design
set report_dir $build_dir/reports
file mkdir $report_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set corners {slow SS fast FF}

# Modes
# The two sign-off modes hold scan_en by case analysis. The flow's own constraints leave
# it free, so that repair also sees the scan enable's buffer tree and the shift paths
# behind clock gates, which a gate with its test enable held at 1 hides from the timer.
# The layout is closed once, at the 1.0 GHz grade, whose functional mode is the harder of
# the two grades on every path, so the 900 MHz mode file is left to sign-off.
set mode_files [dict create func constraints/${design}_ghz.func.sdc shift constraints/$design.shift.sdc \
  flow constraints/$design.sdc]
set modes [dict keys $mode_files]

# Variables that a stage sets for one mode's constraints before they are read
set mode_presets [dict create]

source flow/$design.tcl
source $::env(PNR_HOOKS)/layout.tcl

# Views
# The SS libraries come first, as they set the units (ps, fF). The FF folder holds two
# issues of the SIMPLE library, so each group's issue is named. The macros have a typical
# view only, which serves both corners; the constraints give them twice the derate.
proc read_scene_views {} {
  global platform macro_masters corners scene_libraries
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }

  set issues {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach {corner library_corner} $corners {
    set files {}
    foreach vt {LVT RVT SLVT} {
      dict for {group issue} $issues {
        lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_$issue
      }
    }
    foreach file $files {
      read_liberty $file
    }
    dict set scene_libraries $corner $files
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
    foreach corner [dict keys $scene_libraries] {
      dict lappend scene_libraries $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Constraints and scenes
# Once the tree is built, the port budgets count from the registers' mean clock arrival,
# so the constraints are read again then. The mode files share the settings of the
# level's constraints through global variables, so those that a file leaves behind are
# removed before the next file is read.
proc read_modes {} {
  global mode_files mode_presets
  dict for {mode file} $mode_files {
    set globals [info globals]
    if {[dict exists $mode_presets $mode]} {
      dict for {name value} [dict get $mode_presets $mode] { set ::$name $value }
    }
    read_sdc -mode $mode $file
    foreach name [info globals] {
      if {$name ni $globals} { unset ::$name }
    }
  }
}

proc define_scenes {} {
  global modes corners scene_libraries
  foreach mode $modes {
    foreach corner [dict keys $corners] {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $scene_libraries $corner]
    }
  }
}

# Wires and cells
# Clock wires are estimated on M5, where the tree's trunks will run; the platform's
# default clock wire is about three times as resistive. Repair keeps the port buffers of
# the placement stages, which it would otherwise take out where they do not pay.
proc set_wires_and_cells {} {
  global platform barred_cells signal_layers clock_layers
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $barred_cells
  keep_port_buffers
}

proc load_scenes {stage {tree_built 1}} {
  global build_dir
  read_scene_views
  read_db $build_dir/$stage.odb
  set ::clock_tree_built $tree_built
  read_modes
  define_scenes
  set_wires_and_cells
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Reports
# Worst and total negative slack of each scene, in ps, as one table per stage
proc report_scene_slack {stage} {
  global report_dir modes corners
  set file [open $report_dir/$stage.timing.rpt w]
  puts $file [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach mode $modes {
    foreach corner [dict keys $corners] {
      set scene [sta::find_scene ${mode}_$corner]
      set row [list ${mode}_$corner]
      foreach side {max min} {
        lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      }
      puts $file [format "%-12s %10.1f %10.1f %10.1f %10.1f" {*}$row]
    }
  }
  close $file
}

proc report_stage {stage} {
  global report_dir modes corners loop_unit loop_bounded
  report_scene_slack $stage

  set file $report_dir/$stage.paths.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file

  set file $report_dir/$stage.clock.rpt
  file delete $file
  foreach mode $modes {
    foreach corner [dict keys $corners] {
      puts_to $file "Scene ${mode}_$corner"
      report_clock_latency -scenes ${mode}_$corner -digits 1 >> $file
      report_clock_skew -setup -scenes ${mode}_$corner -digits 1 >> $file
      report_clock_skew -hold -scenes ${mode}_$corner -digits 1 >> $file
    }
  }

  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $report_dir/$stage.limits.rpt
  report_design_area > $report_dir/$stage.area.rpt
  report_cell_usage -verbose >> $report_dir/$stage.area.rpt

  # The admission loop, setup at the slow corner and hold at the fast one
  if {$loop_unit ne ""} {
    set loop_registers {}
    foreach register [all_registers -cells] {
      if {[string match $loop_unit [get_full_name $register]]} {
        lappend loop_registers $register
      }
    }
    set file $report_dir/$stage.loop.rpt
    report_checks -path_delay max -scenes func_slow -from $loop_registers -to $loop_registers \
      -fields {slew cap fanout} -digits 1 > $file

    # The A3 compare is bounded by the stepping-B reserve, so the full-period paths into
    # the counters and the A4 select are reported on their own as well.
    set counter_registers {}
    foreach register $loop_registers {
      if {![string match $loop_bounded [get_full_name $register]]} {
        lappend counter_registers $register
      }
    }
    report_checks -path_delay max -scenes func_slow -from $loop_registers -to $counter_registers \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes func_fast -from $loop_registers -to $loop_registers \
      -fields {slew cap fanout} -digits 1 >> $file
  }
}

proc puts_to {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# Clock arrival at a pin in one scene, midway between early and late, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Macro clock pins against the mean arrival at the registers
proc report_clock_sinks {stage} {
  global report_dir modes corners
  set file [open $report_dir/$stage.clock.rpt a]
  puts $file "\nMacro clock pins against the register mean (ps)"
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
  }
  foreach corner [dict keys $corners] {
    set scene func_$corner
    set mean [mean_clock_arrival clk_core $scene]
    puts $file [format "%-10s register mean %7.1f" $scene $mean]
    foreach pin $macro_pins {
      set arrival [clock_arrival $pin $scene]
      puts $file [format "  %-56s %7.1f %+7.1f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
  }
  close $file
}

# Buffer trees of high-fanout inputs: depth, buffers and the largest fanout of a driver
proc walk_tree {net depth} {
  upvar stats stats
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && [llength [$inst getITerms]] <= 4} {
      dict incr stats buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk_tree [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      dict incr stats sinks
      dict set stats depth [expr {max([dict get $stats depth], $depth)}]
    }
  }
  dict set stats fanout [expr {max([dict get $stats fanout], $loads)}]
}

proc report_fanout_trees {stage ports} {
  global report_dir
  set block [ord::get_db_block]
  set file [open $report_dir/$stage.trees.rpt w]
  puts $file [format "%-12s %7s %7s %7s %12s" port sinks buffers depth max_fanout]
  foreach port $ports {
    set stats {sinks 0 buffers 0 depth 0 fanout 0}
    walk_tree [[$block findBTerm $port] getNet] 0
    puts $file [format "%-12s %7d %7d %7d %12d" $port {*}[dict values $stats]]
  }
  close $file
}

# Hold repair at the capture side
# Every endpoint that misses hold gets buffers in front of its own pin, round by round
# until it meets the margin, so that the delay stays off logic that other endpoints share.
# An endpoint whose slow-corner setup slack is below the delay that its hold needs is a
# clock conflict: it gets no buffer and is listed for the tree. Where setup is merely
# tight, the tool's repair, which judges each move in all four scenes, takes over.
proc hold_misses {margin} {
  with_output_to_variable text {
    report_checks -path_delay min -slack_max $margin -format end -group_path_count 100000 \
      -endpoint_path_count 1 -digits 3
  }
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} {
      dict set misses $pin $slack
    }
  }
  return $misses
}

# A pin or port by its reported name
proc endpoint {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  return [expr {[string match */* $name] ? [get_pins $pattern] : [get_ports $pattern]}]
}

proc slow_setup_slack {pin} {
  with_output_to_variable text {
    report_checks -to [endpoint $pin] -path_delay max -scenes func_slow -format end -digits 3
  }
  if {[regexp {\s([-0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return 1e9
}

proc repair_hold_at_capture {stage margin {rounds 8}} {
  global report_dir
  set ::hold_report $stage
  set file [open $report_dir/$stage.hold.rpt w]
  puts $file [format "%-64s %9s %9s %s" endpoint hold setup_ss action]
  set buffered 0
  set settled {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    dict for {pin slack} [hold_misses $margin] {
      if {[dict exists $settled $pin]} continue
      set need [expr {$margin - $slack}]
      set setup [slow_setup_slack $pin]
      if {$setup < $need} {
        set action "clock conflict"
      } elseif {$setup < 2 * $need + 20 || ![string match */* $pin]} {
        set action "left to repair"
      } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [endpoint $pin] \
          -buffer_name hold_capture -net_name hold_capture
        incr inserted
        continue
      }
      dict set settled $pin 1
      puts $file [format "%-64s %9.1f %9.1f %s" $pin $slack $setup $action]
    }
    incr buffered $inserted
    if {!$inserted} break
  }
  puts $file "$buffered buffers at the capture side in [expr {min($round, $rounds)}] rounds\n"
  close $file
}

# Endpoints that still miss hold, each with its setup slack at the slow corner
proc report_hold_conflicts {stage} {
  global report_dir
  set append [expr {[info exists ::hold_report] && $::hold_report eq $stage}]
  set file [open $report_dir/$stage.hold.rpt [expr {$append ? "a" : "w"}]]
  puts $file "After repair"
  set misses [hold_misses 0]
  dict for {pin slack} $misses {
    set setup [slow_setup_slack $pin]
    puts $file [format "%-64s %9.1f %9.1f %s" $pin $slack $setup [expr {$setup < -$slack ? "clock conflict" : ""}]]
  }
  puts $file "[dict size $misses] endpoints miss hold"

  # Each hold buffer should feed one endpoint alone, so that no other path pays its delay.
  set buffers 0
  set shared {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr buffers
    set reached [endpoints_behind [[$inst findITerm Y] getNet]]
    if {[llength $reached] != 1} { lappend shared "[$inst getName] ([llength $reached] endpoints)" }
  }
  puts $file "$buffers hold buffers, [llength $shared] of them ahead of more than one endpoint"
  foreach line $shared {
    puts $file "  $line"
  }
  close $file
}

# Register and macro pins that a net reaches through combinational cells
proc endpoints_behind {net} {
  set found {}
  set seen [dict create [$net getId] 1]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getId]]} continue
        dict set seen [$next getId] 1
        lappend nets $next
      }
    }
  }
  return [lsort -unique $found]
}
