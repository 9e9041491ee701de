# Placement estimate of one level's parasitics, written as SPEF for the flat timing
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

read_def $::env(ESTIMATE_DEF)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
