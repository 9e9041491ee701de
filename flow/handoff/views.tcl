# One corner's views and a level's final database with its parasitics
set level $::env(LEVEL)
set source_dir $::env(SOURCE_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

if {$level eq "bpr_top"} {
  source flow/top/settings.tcl
} else {
  source flow/$level.tcl
  set partition_masters {}
}

# Physical views
# The die reads its partitions as the views handed off beside it.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach partition $partition_masters {
  read_lef $views_dir/$partition/$partition.lef
}

# Timing views of this corner alone
# The FF folder holds two issues of the SIMPLE library, so each group's issue is named.
# The SRAMs have a typical view only, which serves both corners.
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
foreach partition $partition_masters {
  read_liberty $views_dir/$partition/${partition}_$corner.lib
}

read_db $source_dir/final.odb
read_spef $source_dir/final.spef
