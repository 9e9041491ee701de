# Scan flops: every plain flop becomes its scan twin, with SE on scan_en
source flow/common.tcl
load_stage 2_pdn
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The twin has two more pins (SE, SI), so each flop is rebuilt in place under its own
# name, which keeps the register names that the equivalence check pairs.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} continue
  set name [$inst getName]
  if {[excluded_from_scan $name]} continue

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

global_connect

set summary [open $report_dir/3_scan_swap.rpt w]
puts $summary "flops swapped to scan twins: $swapped"
close $summary

save_stage 3_scan_swap
