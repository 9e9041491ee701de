# Scan chains stitched by location, from the placed scan flops
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops of the partition, which has one clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[excluded_from_scan [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}

# Chain tails named by the level's settings
# scan_chain_tails maps a chain to the flop that it ends on, so that each scan output keeps
# the flop, and with it the view's relation to the functional outputs, of an earlier release.
# A named flop that is missing or not a scan flop stops the stage.
if {![info exists scan_chain_tails]} { set scan_chain_tails {} }
set tails {}
dict for {chain name} $scan_chain_tails {
  set index -1
  for {set i 0} {$i < [llength $flops]} {incr i} {
    if {[[lindex $flops $i 0] getName] eq $name} { set index $i; break }
  }
  if {$index < 0} {
    error "scan_stitch: tail of chain $chain, $name, is not a scan flop of this level"
  }
  if {$chain < 0 || $chain >= $scan_chains} {
    error "scan_stitch: tail named for chain $chain, which the level does not have"
  }
  dict set tails $chain [lindex $flops $index 0]
  set flops [lreplace $flops $index $index]
}

# Chains
# The flops are cut into horizontal bands of equal count, one chain each. Within a band
# the chain snakes through columns, starting at the edge where the scan ports are. A named
# tail is taken out of the bands and ends its chain.
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
set column_width [expr {round($scan_column_width * $dbu)}]
set report [open $report_dir/4_scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set offset [expr {$scan_entry_edge eq "west" ? $x - [$core xMin] : [$core xMax] - $x}]
    set column [expr {$offset / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $rank]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  if {[dict exists $tails $chain]} {
    lappend order [list [dict get $tails $chain]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach item $order {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # scan_out was tied low until now: move it to the last flop and drop an unused tie.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $report "chain $chain: [llength $order] flops, last [[lindex $order end 0] getName]"
}
close $report
