# Port margins and mean clock arrival of one level in one mode and corner, on its hand-off views
set level $::env(LEVEL)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

if {$level eq "bpr_top"} {
  source flow/top/settings.tcl
} else {
  source flow/$level.tcl
  set partition_masters {}
}

# Hand-off files
# The die reads its partitions as their timing views of the same corner.
set netlist $views_dir/$level/$level.v
set parasitics $views_dir/$level/$level.spef
set constraints $views_dir/$level/${level}_${mode}_$corner.sdc
set partition_views {}
foreach partition $partition_masters {
  lappend partition_views $views_dir/$partition/${partition}_$corner.lib
}
foreach file [list $netlist $parasitics $constraints {*}$partition_views] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Timing views of this corner alone
# Standard cells come first, as they set the units (ps, fF). The FF folder holds two
# issues of the SIMPLE library, so each group's issue is named.
set library_corner [dict get {slow SS fast FF} $corner]
set issues {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group issue} $issues {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_$issue
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view $partition_views {
  read_liberty $view
}

# Netlist
read_verilog $netlist
link_design $level

# The kit's filler, decap and tap cells have no timing view and stay empty boxes, so
# every other master must have one.
set unlinked {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ($master)"
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no timing view: [join [lrange $unlinked 0 4] {, }]"
}

# Constraints and parasitics
read_sdc $constraints
read_spef $parasitics

# Nets left without parasitics
# Tie cells and drivers without a load (an unused input port too) have nothing to time,
# so only the rest count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
  } else {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "cannot find the driver $name"
    }
    set driver [sta::get_port_pin $port]
  }
  set net [get_nets -of_objects $driver]
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  lappend unannotated [get_full_name $net]
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets have no parasitics in $parasitics: [join [lrange $unannotated 0 4] {, }]"
}

set out [open $::env(OUT_FILE) w]
puts $out "session $level $corner $mode"

# Mean clock arrival at the registers
# Each register counts with the midpoint of its early and late arrival, derates and the
# clock pin's driving cell included. SRAMs, partitions and clock gates are no registers
# of the tree and are left out.
set blocks [concat $macro_masters $partition_masters]
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set sources [get_property $clock sources]
  lappend clock_ports {*}[get_name $sources]
  if {[llength [all_registers -fall_clock $name -edge_triggered -clock_pins]]} {
    error "$name has registers on its falling edge"
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $blocks} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} continue
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {![llength $arrivals]} {
    error "$name reaches no register"
  }
  puts $out [format "clock %s %s %.4f %d %.3f" $name [join [get_name $sources] ,] \
    [get_property $clock period] [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# Worst path of every port and check
# Each line names the far end of the path, which is the endpoint of an input's path and
# the startpoint of an output's, and the kind of instance that it sits on. A port without
# a path gets a line with the reason.
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  set side [dict get {input -from output -to} $direction]
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths $side $port -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
      set reason unconstrained
      set pin [sta::get_port_pin $port]
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        set reason constant
      } elseif {$direction eq "input"} {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {![llength $loads]} {
          set reason unloaded
        }
      }
      puts $out "untimed $name $direction $check $reason"
      continue
    }
    set far [get_property $path [dict get {input endpoint output startpoint} $direction]]
    set kind port
    if {![get_property $far is_port]} {
      set master [get_property [get_cells -of_objects $far] ref_name]
      set kind [expr {$master in $macro_masters ? "sram" : $master in $partition_masters ? "partition" : "cell"}]
    }
    puts $out [format "path %s %s %s %.2f %s %s" $name $direction $check \
      [get_property $path slack] [get_full_name $far] $kind]
  }
}

puts $out "end"
close $out
