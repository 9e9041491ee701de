# Set-up shared by the stages of the top level
set design bpr_top

# Build folders
# Stepping B builds its top in a folder of its own, from its own slice views. The base's
# folders are the default.
set build_dir build/bpr_top
if {[info exists ::env(TOP_BUILD_DIR)]} {
  set build_dir $::env(TOP_BUILD_DIR)
}
set partition_dirs [dict create bpr_slice build/bpr_slice bpr_lease build/bpr_lease]
if {[info exists ::env(SLICE_DIR)]} {
  dict set partition_dirs bpr_slice $::env(SLICE_DIR)
}

proc abstract_file {partition suffix} {
  global partition_dirs
  return [dict get $partition_dirs $partition]/abstract/$partition$suffix
}
set report_dir $build_dir/reports
file mkdir $report_dir

set platform $::env(FLOW_HOME)/platforms/asap7
# The flow's own constraints follow the level's and change only what the flow needs.
set sdc_files [list $::env(TOP_SDC) $::env(TOP_FLOW_SDC)]

source flow/top/settings.tcl

# Views at SS
# Standard cells come first, as they set the units (ps, fF). The partitions are read as
# their abstracts.
proc read_views {} {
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
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach partition $partition_masters {
    read_liberty [abstract_file $partition _slow.lib]
  }
}

proc read_timing {} {
  global platform sdc_files barred_cells
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $platform/setRC.tcl
  set_dont_use $barred_cells
}

proc load_stage {stage} {
  global build_dir signal_layers
  read_views
  read_db $build_dir/$stage.odb
  read_timing
  set_routing_layers -signal $signal_layers
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step origin {round round}} {
  return [expr {$origin + [tcl::mathfunc::$round [expr {($value - $origin) / $step}]] * $step}]
}

# Origin and pitch of a layer's vertical tracks
proc vertical_tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  return [list [microns $origin] [microns $step]]
}

# M5 supply straps of a slice, as {net x_min x_max} from its west edge, in order
proc slice_straps {} {
  set master [[ord::get_db] findMaster bpr_slice]
  set straps {}
  foreach net {VDD VSS} {
    foreach pin [[$master findMTerm $net] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} continue
        lappend straps [list $net [microns [$box xMin]] [microns [$box xMax]]]
      }
    }
  }
  return [lsort -real -index 1 $straps]
}

# The top's M5 strap pattern {width spacing pitch offset}, with the offset of the first
# strap of a pair from the die's west edge. Width, spacing and pitch are the slices' own.
# The slices stand at different phases of that pitch, so of the offsets on a 24 nm step
# we take the one whose straps cover the fewest slice pins on the north and south edges.
proc m5_pattern {} {
  global strap_clearance
  set straps [slice_straps]
  lassign [lindex $straps 0] first x0 x1
  lassign [lindex $straps 1] - partner_x0
  foreach strap [lrange $straps 1 end] {
    lassign $strap net next_x0
    if {$net eq $first} break
  }
  set width [expr {$x1 - $x0}]
  set spacing [expr {$partner_x0 - $x1}]
  set pitch [expr {$next_x0 - $x0}]
  set span [expr {2 * $width + $spacing + 2 * $strap_clearance}]

  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bpr_slice"} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      if {[$box yMin] == [$outline yMin] || [$box yMax] == [$outline yMax]} {
        lappend pins [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }

  set best_count [expr {[llength $pins] + 1}]
  for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + 0.024}]} {
    set count 0
    foreach x $pins {
      if {[fmod_positive [expr {$x - $offset + $strap_clearance}] $pitch] < $span} { incr count }
    }
    if {$count < $best_count} {
      set best_count $count
      set best_offset $offset
    }
  }
  return [list $width $spacing $pitch $best_offset]
}

proc fmod_positive {value step} {
  set phase [expr {fmod($value, $step)}]
  return [expr {$phase < 0 ? $phase + $step : $phase}]
}

# True where a vertical wire on track x keeps clear of straps of the given pattern
proc clear_of_straps {x pattern} {
  global strap_clearance
  lassign $pattern width spacing pitch offset
  set span [expr {2 * $width + $spacing + 2 * $strap_clearance}]
  return [expr {[fmod_positive [expr {$x - $offset + $strap_clearance}] $pitch] >= $span}]
}

# True for the reset synchronizer flops, which stay out of the scan chains
proc scan_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
