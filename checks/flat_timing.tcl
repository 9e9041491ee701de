# Flat timing of the top with every partition's netlist linked in, one mode at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)

# Libraries of the corner
# Standard cells come first, as they set the units (ps, fF). The SRAMs have one view,
# which serves both corners. The FF folder holds two issues of the SIMPLE library, so
# each group's issue is named.
set library_corner [dict get {slow SS fast FF} $corner]
set issues {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group issue} $issues {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_$issue
  }
}
foreach macro $::env(FLAT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlists
# No partition abstract is read, so each partition instance links to its own netlist.
set top $::env(FLAT_TOP)
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# An instance of an unknown module is left as an empty box, whose cell reads NULL. The
# kit's filler, decap and tap cells have no timing view either, and carry no signal.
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

# Parasitics
# FLAT_PARASITICS pairs each module with its SPEF. Every instance of a partition gets
# the partition's file, read at its own path.
set parasitics $::env(FLAT_PARASITICS)
read_spef [dict get $parasitics $top]
set partitions [get_cells * -filter "is_hierarchical == true"]
foreach partition $partitions {
  set module [get_property $partition ref_name]
  if {![dict exists $parasitics $module]} {
    error "no parasitics for [get_full_name $partition] ($module)"
  }
  read_spef -path [get_full_name $partition] [dict get $parasitics $module]
}

# Constraints
# Once every level has its tree, the port budgets count from the mean clock arrival,
# which the constraints find only with clock_tree_built set. They are read after the
# parasitics, so that the register that stands for the mean is chosen on the routed
# wires: chosen without them, it was once the gateway's receive register file, whose
# clock arrived 14 ps before that of the register chosen on the wires, and the die's
# inputs read that much less hold into the partitions.
set propagated $::env(FLAT_PROPAGATED)
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Nets left without parasitics
# Tie cells and outputs that drive nothing have nothing to time, so only the rest count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin in {"" NULL}} {
    error "cannot find the driver $name"
  }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} continue
  lappend unannotated [get_full_name [get_nets -of_objects $pin]]
}

# Figures
set figures [open $out.figures w]
puts $figures "clocks [expr {$propagated ? {propagated} : {ideal}}]"
puts $figures "instances [llength [get_cells -hierarchical * -filter {is_hierarchical == false}]]"
puts $figures "unannotated [llength $unannotated] [lrange $unannotated 0 4]"
puts $figures "setup [worst_slack -max] [sta::total_negative_slack -max]"
puts $figures "hold [worst_slack -min] [sta::total_negative_slack -min]"

# The register that the constraints' at_mean_arrival takes for each clock's mean
# arrival, with its early and late arrival; constraints without it name none
if {[llength [info commands at_mean_arrival]]} {
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set reference [at_mean_arrival $name]
    set index [lsearch -exact $reference -reference_pin]
    if {$index < 0} {
      puts $figures "reference $name none"
      continue
    }
    set pin [lindex $reference [expr {$index + 1}]]
    puts $figures [format "reference %s %s %.3f %.3f" $name [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# Mean clock arrival at the registers: of the whole die, of the top's own registers and
# of each partition instance's
# Flat timing refers the die's ports to the mean over every register, the partitions'
# included, while the top's flow sees only the top's registers and the partitions'
# timing views. A port's hold into a partition depends on where that partition's
# registers stand against the reference. Each register counts with the midpoint of its
# early and late arrival. SRAMs and clock gates are no registers of the tree and are
# left out.
set groups [concat [list die top] [lmap partition $partitions {get_full_name $partition}]]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set arrivals [dict create]
  foreach group $groups {
    dict set arrivals $group {}
  }
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::env(FLAT_MACROS)} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} continue
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend arrivals die $arrival
    set owner top
    set cell_name [get_full_name $cell]
    foreach group [lrange $groups 2 end] {
      if {[string first "$group/" $cell_name] == 0} {
        set owner $group
        break
      }
    }
    dict lappend arrivals $owner $arrival
  }
  dict for {group values} $arrivals {
    set count [llength $values]
    set mean [expr {$count ? [format %.3f [expr {[tcl::mathop::+ {*}$values] / $count}]] : "none"}]
    puts $figures "arrival $name $group $count $mean"
  }
}

# Worst paths that enter or leave a partition
set boundary [get_pins -of_objects $partitions]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 3 -sort_by_slack]
  foreach path [lrange $paths 0 2] {
    puts $figures [format "boundary %s %.1f %s %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $figures

report_checks -through $boundary -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out.paths.rpt
report_checks -through $boundary -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out.paths.rpt
report_checks -path_delay min_max -group_path_count 3 -digits 1 > $out.worst.rpt
