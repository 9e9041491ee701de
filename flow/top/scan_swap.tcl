# Scan flops of the top: every plain flop becomes its scan twin, with SE on scan_en
source flow/top/common.tcl
load_stage 2_pdn
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en reaches nothing in the netlist"
}

# Each flop is rebuilt in place under its own name, which keeps the register names that
# the equivalence check pairs. The reset synchronizers have an asynchronous clear, which
# no scan twin has, so they stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[scan_excluded $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} continue

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# Any plain flop left would drop out of the chains unseen.
set unswapped {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $kept} continue
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend unswapped [$inst getName]
  }
}
if {[llength $unswapped]} {
  error "flops without a scan twin: [join [lrange $unswapped 0 9] {, }]"
}

global_connect

set summary [open $report_dir/3_scan_swap.rpt w]
puts $summary "flops swapped to scan twins: $swapped"
puts $summary "reset synchronizer flops kept out: [llength $kept]"
foreach name [lsort $kept] {
  puts $summary "  $name"
}
close $summary

save_stage 3_scan_swap
