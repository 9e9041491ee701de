# Set-up shared by the placement stages of a partition
set design $::env(DESIGN)
set build_dir build/$design
set report_dir $build_dir/reports
file mkdir $report_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_file constraints/$design.sdc

source flow/$design.tcl

# Views
# Liberty at SS only: the stages up to detailed placement repair and report setup at
# the slow corner. Standard cells come first, as they set the units (ps, fF).
proc read_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Timing set-up of a loaded design
proc read_timing {} {
  global platform sdc_file barred_cells
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_dont_use $barred_cells
}

proc load_stage {stage} {
  global build_dir
  read_views
  read_db $build_dir/$stage.odb
  read_timing
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Placed timing at SS with ideal clocks
proc report_placed_timing {stage} {
  global report_dir loop_unit loop_bounded
  estimate_parasitics -placement
  set file $report_dir/$stage.timing.rpt
  report_wns -digits 1 > $file
  report_tns -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $report_dir/$stage.endpoints.rpt
  report_design_area > $report_dir/$stage.area.rpt
  report_cell_usage -verbose >> $report_dir/$stage.area.rpt
  if {$loop_unit ne ""} {
    set loop_registers {}
    foreach register [all_registers -cells] {
      if {[string match $loop_unit [get_full_name $register]]} {
        lappend loop_registers $register
      }
    }
    report_checks -path_delay max -from $loop_registers -to $loop_registers \
      -fields {slew cap fanout} -digits 1 > $report_dir/$stage.loop.rpt

    # the full-period paths into the counters and the A4 select, apart from the A3 compare
    set counter_registers {}
    foreach register $loop_registers {
      if {![string match $loop_bounded [get_full_name $register]]} {
        lappend counter_registers $register
      }
    }
    report_checks -path_delay max -from $loop_registers -to $counter_registers \
      -fields {slew cap fanout} -digits 1 >> $report_dir/$stage.loop.rpt
  }
}

# Flops that stay off the scan chains, by name pattern
proc excluded_from_scan {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
