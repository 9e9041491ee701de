# SRAM paths of one level at one corner, timed on its hand-off views in the functional mode
set level $::env(LEVEL)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

if {$level eq "bpr_top"} {
  source flow/top/settings.tcl
} else {
  source flow/$level.tcl
  set partition_masters {}
}

# Hand-off files
set netlist $views_dir/$level/$level.v
set parasitics $views_dir/$level/$level.spef
set constraints $views_dir/$level/${level}_func_$corner.sdc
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
# The SRAM views are typical and serve both corners, so every figure through an SRAM
# is an estimate. Standard cells come first, as they set the units (ps, fF). The FF
# folder holds two issues of the SIMPLE library, so each group's issue is named.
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

# The kit's filler, decap and tap cells have no timing view, and an instance without
# one is left as an empty box, so every other master must have a view.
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

# SRAM instances
# Every SRAM master of the level's settings must be instantiated, and no other.
set srams [get_cells -hierarchical * -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]
if {![llength $srams]} {
  error "no SRAM instance in $netlist"
}
foreach sram $srams {
  set master [get_property $sram ref_name]
  if {[lsearch -exact $macro_masters $master] < 0} {
    error "[get_full_name $sram] is a $master, which is not an SRAM of $level"
  }
}
foreach master $macro_masters {
  if {![llength [get_cells -hierarchical * -filter "ref_name == $master"]]} {
    error "no instance of $master in $netlist"
  }
}

# Parasitics and constraints
read_spef $parasitics
read_sdc $constraints

# Nets left without parasitics
# Tie cells and outputs that drive nothing have nothing to time, so only the rest count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "cannot find the driver $name"
  }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} continue
  lappend unannotated [get_full_name [get_nets -of_objects $pin]]
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets have no parasitics in $parasitics: [join [lrange $unannotated 0 4] {, }]"
}

# One line per SRAM pin and check: the worst path, its slack, the SRAM's own figure on
# that path (clock-to-output or check time) and the path's start and end. A pin
# without a constrained path gets an untimed line.
set out [open $::env(OUT_FILE) w]
puts $out "session $level $corner func"

foreach master $macro_masters {
  set cells [get_cells -hierarchical * -filter "ref_name == $master"]
  puts $out "instances $master [llength $cells]"

  # Launched paths
  # The clock-to-output is the output's arrival less the arrival at the clock pin that
  # launches it, both with the derate.
  foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    set clock_pin [get_property [lindex [get_timing_edges -to $pin] 0] from_pin]
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -through $pin -path_delay $delay -sort_by_slack] 0]
      if {$path eq ""} {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        puts $out "untimed $master launch $check [get_full_name $pin] [expr {[llength $loads] ? {unconstrained} : {unloaded}}]"
        continue
      }
      set output_arrival [get_property [lindex [get_property $path points] 0] arrival]
      set clock_arrival [get_property $clock_pin arrival_${delay}_rise]
      puts $out [format "path %s launch %s %s %s %.2f %.2f %s %s" $master $check \
        [get_property [get_property $path startpoint_clock] name] [get_full_name $pin] \
        [get_property $path slack] [expr {$output_arrival - $clock_arrival}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }

  # Captured paths
  # The check time is the library setup or hold time of the endpoint as timed.
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -sort_by_slack] 0]
      if {$path eq ""} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set tied [expr {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]}]
        puts $out "untimed $master capture $check [get_full_name $pin] [expr {$tied ? {tied} : {unconstrained}}]"
        continue
      }
      puts $out [format "path %s capture %s %s %s %.2f %.2f %s %s" $master $check \
        [get_property [get_property $path endpoint_clock] name] [get_full_name $pin] \
        [get_property $path slack] [sta::time_sta_ui [$path margin]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

puts $out "end"
close $out
