# Abstract views of a partition: LEF and one corner's timing model
set design $::env(DESIGN)
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set out_dir build/$design/abstract
file mkdir $out_dir
source flow/$design.tcl
source $::env(PNR_HOOKS)/layout.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set library_corner [dict get {slow SS fast FF typical TT} $corner]

# Views of this corner only
# With two corners loaded the fast model takes the slow clock-to-output, which would hide
# hold misses at the top.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
# The FF folder holds two issues of the SIMPLE library, so each group's issue is named.
set issues {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group issue} $issues {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_$issue
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db build/$design/$stage.odb

# Constraints without the port drivers
# The model would count the driving cell of the clock port into every arc (about 25 ps),
# so the lines that set it are left out of a copy of the constraints.
set source [open constraints/$design.sdc]
set lines [split [read $source] \n]
close $source
set sdc_file $out_dir/${design}_$corner.sdc
set copy [open $sdc_file w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy

# A stage behind the clock tree is timed with its tree, and a routed one on extracted wires.
# The tree is there once the clock port drives no register directly.
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} { set ::clock_tree_built 0 }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
read_sdc $sdc_file
source $platform/setRC.tcl
if {$routed} {
  extract_for_timing $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The LEF does not depend on the corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
