# Scan chains of the top, stitched by location after a first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set column_width [expr {round($scan_column_width * $dbu)}]
set report [open $report_dir/4_scan_chains.rpt w]

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Clock port that a clock pin comes from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[lindex [input_iterms $inst] 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# Clocks of the flops whose outputs reach a flop's data pin through logic alone. A flop
# fed from another clock is the first stage of a crossing.
proc feeding_clocks {inst} {
  set clocks {}
  set seen [dict create]
  set pending [list [[$inst findITerm D] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} continue
    set clock [$source findITerm CLK]
    if {$clock ne "NULL"} {
      lappend clocks [clock_source $clock]
      continue
    }
    foreach input [input_iterms $source] {
      lappend pending [$input getNet]
    }
  }
  return [lsort -unique $clocks]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A chain leaves the east edge along the south half of its flops and comes back along
# the north half, so that both of its ports stay at the east edge. Each half snakes
# through columns.
proc loop_order {flops} {
  global core_x0 core_x1 middle_y column_width
  set outbound {}
  set inbound {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$y < $middle_y} {
      set column [expr {($core_x1 - $x) / $column_width}]
      lappend outbound [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    } else {
      set column [expr {($x - $core_x0) / $column_width}]
      lappend inbound [list $inst $column [expr {$column % 2 ? $y : -$y}]]
    }
  }
  set order {}
  foreach half [list $outbound $inbound] {
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Partition chains
# Each partition's chains run from top port to partition pin and back, with nothing of
# the top's own on them.
foreach {name first} $partition_chains {
  set inst [$block findInst $name]
  for {set index 0} {$index < $chains_per_partition} {incr index} {
    set bit [expr {$first + $index}]
    foreach {port pin} [list scan_in\[$bit\] scan_in\[$index\] scan_out\[$bit\] scan_out\[$index\]] {
      set net [[$block findBTerm $port] getNet]
      set iterm [$inst findITerm $pin]
      if {$net eq "NULL" || [$iterm getNet] ne $net} {
        error "$port does not connect to $name/$pin"
      }
      if {[llength [$net getITerms]] != 1} {
        error "$port reaches more than $name/$pin"
      }
    }
    puts $report [format "chain %2d: %-8s partition chain, scan_in\[%d\] to scan_out\[%d\]" $bit $name $index $index]
  }
}

# Top flops by clock
set domains [dict create]
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_excluded [$inst getName]]} {
    incr kept
    continue
  }
  if {![string match SDFH* $master]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $top_chains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# Top chains
# A clock with more than one chain is cut into bands from east to west, one chain each.
set stitched 0
dict for {clock chains} $top_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set flops [lsort -integer -decreasing -index 1 [dict get $domains $clock]]
  set per_chain [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
  foreach chain $chains {
    set band [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    if {[llength $band] > $chain_limit} {
      error "chain $chain on $clock would hold [llength $band] flops, over $chain_limit"
    }
    set order [loop_order $band]

    # No chain may end on the first stage of a crossing, so the last flop that is not
    # one moves to the end.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [llength [lsearch -all -inline -not -exact [feeding_clocks [lindex $order $last]] $clock]]} {
      incr last -1
    }
    if {$last < 0} {
      error "every flop of chain $chain is the first stage of a crossing"
    }
    set moved [expr {[llength $order] - 1 - $last}]
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }

    # scan_out was tied low until now: move it to the last flop and drop an unused tie.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }

    incr stitched [llength $order]
    set first [lindex $order 0]
    set final [lindex $order end]
    puts $report [format "chain %2d: %-8s %4d flops, %s (%.1f um) to %s (%.1f um)%s" $chain $clock [llength $order] \
      [$first getName] [microns [lindex [$first getLocation] 0]] \
      [$final getName] [microns [lindex [$final getLocation] 0]] \
      [expr {$moved ? ", last flop moved past $moved crossing stage(s)" : ""}]]
  }
}
puts $report "top flops stitched: $stitched"
puts $report "reset synchronizer flops outside the chains: $kept"
close $report
