# Clock tree and routing of the top: settings, views at two corners, reports
source flow/top/common.tcl

# Clock tree
# The clk_core trunk is an H-tree folded into one row: the root at the clock pin drives
# two arms, each arm two branches, and each branch the taps of its quarter of the strip.
# Clock nets above the registers route on M6 and M7 alone, so that the trunk runs on M6
# and drops to its taps on M7.
# Trunk nets get double spacing at the default width. M6 allows no width between 32 and
# 160 nm, and a 160 nm wire needs bar vias that the router does not place: it wrote such
# a rule as minimum-width taper without the spacing.
set trunk_buffer BUFx24_ASAP7_75t_L
set partition_tap_buffer BUFx24_ASAP7_75t_L
set region_tap_buffer BUFx12f_ASAP7_75t_L
set trunk_rule clock_trunk
set trunk_layers M6-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sink_cluster_size 20
set sink_cluster_diameter 30

# The platform estimates clock wires at 51 ohm/um, over twice what M5 and the layers
# above have, so the tree is estimated with M5's values.
set clock_estimate_layer M5

# Balance
# A top register should see the clock when the partition's own registers do, at the
# partition's pin plus its insertion delay from the timing view. Taps that come out
# earlier than the latest get delay buffers, until all are within this tolerance (ps).
set balance_tolerance 10.0
set balance_passes 6
set delay_buffer BUFx4_ASAP7_75t_L

# Repair
# Hold is repaired with the slow and fast corners loaded, to this margin (ps).
set hold_margin 5.0

# Routing
# Global routing keeps a fifth of each layer's tracks back for the detailed router. With
# a quarter, one gcell edge beside the FIFO pins stayed over the reduced capacity.
set global_route_adjustment 0.2

# Fill
# The filler must match the threshold implant of the cells beside it, so each gap is
# filled from its own flavour.
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Views at SS and FF
# The FF folder holds two issues of the SIMPLE library, so each group's issue is named.
# The FIFOs have a typical view only, which serves both corners under its own derate.
proc read_corner_views {} {
  global platform macro_masters partition_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach partition $partition_masters {
    read_lef [abstract_file $partition .lef]
  }

  define_corners slow fast
  set issues {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach {corner library_corner} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      dict for {group issue} $issues {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_$issue
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    foreach partition $partition_masters {
      read_liberty -corner $corner [abstract_file $partition _$corner.lib]
    }
  }
}

proc load_corners {stage} {
  global build_dir signal_layers trunk_layers
  read_corner_views
  read_db $build_dir/$stage.odb
  read_timing
  set_routing_layers -signal $signal_layers -clock $trunk_layers
}

# Constraints once the tree stands
# The port budgets count from the mean clock arrival at the registers, which the SDC
# finds only with clock_tree_built set.
proc read_built_timing {} {
  global sdc_files
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

# Partition insertion delay at a clock slew, from the max_clock_tree_path arc of its
# clock pin (ps). A view written with propagated clocks gives a table over the slew, and
# one from a partition without a tree a single 0.
proc insertion_delay {partition corner slew} {
  set file [open [abstract_file $partition _$corner.lib]]
  set text [read $file]
  close $file
  if {![regexp {pin\("clk_core"\).*?timing_type : max_clock_tree_path\s*;\s*cell_rise\(([^)]*)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "no max_clock_tree_path on clk_core in the $corner view of $partition"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> slews]} {
    error "no template $template in the $corner view of $partition"
  }
  set slews [split $slews ,]
  set last [expr {[llength $slews] - 1}]
  set index 0
  while {$index < $last - 1 && $slew > [lindex $slews $index+1]} {
    incr index
  }
  lassign [lrange $slews $index $index+1] s0 s1
  lassign [lrange $values $index $index+1] v0 v1
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Early and late clock arrival at a pin, at one corner (ps)
proc clock_arrival {pin corner {clock clk_core}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] in the $corner corner"
  }
  return [list $early $late]
}

# Setup and hold by clock and corner
proc summarize_slack {name} {
  global report_dir
  set file [open $report_dir/$name.rpt w]
  puts $file [format "%-14s %-6s %-6s %10s %12s %8s" group corner check "WNS (ps)" "TNS (ps)" failing]
  foreach group {clk_core clk_d2d clk_reg {path delay} asynchronous} {
    foreach corner {slow fast} {
      foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_delay $delay -path_group [list $group] -scenes $corner -group_path_count 1]
        set failing [find_timing_paths -path_delay $delay -path_group [list $group] -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
          set total [expr {$total + [get_property $path slack]}]
        }
        set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
        puts $file [format "%-14s %-6s %-6s %10s %12.1f %8d" $group $corner $check $slack $total [llength $failing]]
      }
    }
  }
  close $file
}

# Clock latency at each partition pin against its timing view, and of the top's registers
proc report_latency {stage} {
  global report_dir partition_order
  set block [ord::get_db_block]
  set file [open $report_dir/$stage.latency.rpt w]
  puts $file "clk_core latency (ps), late arrival unless a range is given"
  puts $file [format "%-10s %-6s %8s %10s %10s %12s %10s" target corner pin insertion "pin + ins" "top regs" difference]
  foreach corner {slow fast} {
    set top [top_register_latency clk_core $corner]
    lassign $top count low high mean
    foreach name $partition_order {
      set master [[[$block findInst $name] getMaster] getName]
      set pin [get_pins $name/clk_core]
      lassign [clock_arrival $pin $corner] early late
      set insertion [insertion_delay $master $corner [get_property $pin slew_max]]
      set effective [expr {$late + $insertion}]
      puts $file [format "%-10s %-6s %8.1f %10.1f %10.1f %12.1f %10.1f" $name $corner $late $insertion $effective \
        $mean [expr {$mean - $effective}]]
    }
  }

  # The FIFOs' clock pins hang on the register trees through their clock gates.
  puts $file ""
  puts $file [format "%-34s %-8s %-6s %8s" "FIFO clock pin" clock corner late]
  foreach cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {
    foreach pin [get_pins [get_full_name $cell]/?clk] {
      foreach clock {clk_core clk_d2d} {
        foreach corner {slow fast} {
          if {[catch {clock_arrival $pin $corner $clock} times]} continue
          puts $file [format "%-34s %-8s %-6s %8.1f" [get_full_name $pin] $clock $corner [lindex $times 1]]
        }
      }
    }
  }

  puts $file ""
  puts $file [format "%-10s %-6s %6s %10s %10s %10s" clock corner regs earliest latest mean]
  foreach clock {clk_core clk_d2d clk_reg} {
    foreach corner {slow fast} {
      lassign [top_register_latency $clock $corner] count low high mean
      puts $file [format "%-10s %-6s %6d %10.1f %10.1f %10.1f" $clock $corner $count $low $high $mean]
    }
  }
  close $file
}

# Count, earliest, latest and mean late arrival at the top's registers of one clock
proc top_register_latency {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend times [lindex [clock_arrival $pin $corner $clock] 1]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# Setup and hold by clock and corner, the latency table and the skew of each clock
proc report_clocks {stage} {
  global report_dir
  summarize_slack $stage.clocks
  report_latency $stage
  with_output_to_variable skew {
    foreach corner {slow fast} {
      report_clock_skew -setup -scenes $corner -digits 1
      report_clock_skew -hold -scenes $corner -digits 1
    }
  }
  set file [open $report_dir/$stage.skew.rpt w]
  puts $file $skew
  close $file
}
