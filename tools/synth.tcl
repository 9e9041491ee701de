# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS SOURCES..
lassign $argv level out_dir threads
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# Libraries at SS (0.63 V, 100 C)
# Standard cells first, because the first file sets the units (ps, fF). The macros'
# views are typical only and come last.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set macros {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Cells kept out
# The platform bars the weakest sizes. Scan flops are swapped in after the floorplan,
# so every flop must have a scan twin of the same size: DFFHQx4 and DFFLQx4 have none,
# and latches have none. Clock gates come only from bpr_clock_gate. The reset
# synchronizers at the top are the only flops with an asynchronous clear.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
if {$level ne "bpr_top"} {
  lappend barred DFFASRHQN*
}
set_dont_use $barred

# Registers
# Keep every register of the RTL under its own name and polarity, so that the sign-off
# RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The top takes the partitions as hardened blocks.
set blocks {}
if {$level eq "bpr_top"} {
  set blocks {-blackbox bpr_slice -blackbox bpr_lease}
}
read_rtl -top $level {*}$blocks {*}$sources
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Clock gates from the wrappers stay, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages

write_netlist $out_dir/$level.v
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt

# Threshold mix of the standard cells, against the 25% SLVT limit
set mix [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr mix $vt
  }
}
set total 0
dict for {vt count} $mix { incr total $count }
set report [open $out_dir/cells.rpt a]
puts $report "\nThreshold mix of [format %d $total] standard cells"
dict for {vt count} $mix {
  puts $report [format "  %-3s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
