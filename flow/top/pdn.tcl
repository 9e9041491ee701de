# Power grid: rails, M5 to M7 straps joining the partitions, M8 and M9 mesh, bump feeds
source flow/top/common.tcl
load_stage 1_floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Bumps
# A checkerboard on a 20 um grid, centred on the die, VDD where column and row add up
# to an even number
set bump_step [expr {$bump_pitch / 2}]
set columns [expr {int(($die_width - $bump_pad) / $bump_step) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $bump_step) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_step) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_step) / 2}]

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins

# M5 takes the slices' strap width, spacing and pitch, at the offset that leaves the
# most slice pins on the north and south edges clear.
lassign [m5_pattern] width spacing pitch offset
add_pdn_stripe -grid top -layer M5 -width $width -spacing $spacing -pitch $pitch \
  -offset [fmod_positive [expr {$offset - $core_x0}] $pitch] -starts_with POWER

# The clock trunk runs along the middle of the north rim. The M6 straps are phased so
# that one pair runs in that rim just below the trunk and its band stays free.
set partition_top [tcl::mathfunc::max {*}[lmap name $partition_order { microns [[[$block findInst $name] getBBox] yMax] }]]
set trunk_y [expr {($partition_top + $core_y1) / 2}]
lassign $m6_straps width spacing pitch
set gap [expr {$pitch - 2 * $width - $spacing}]
if {$gap < $clock_trunk_band} {
  error "M6 straps leave $gap um between pairs, under the trunk's $clock_trunk_band um"
}
set pair_y [expr {$trunk_y - $clock_trunk_band / 2 - 2 * $width - $spacing}]
add_pdn_stripe -grid top -layer M6 -width $width -spacing $spacing -pitch $pitch \
  -offset [fmod_positive [expr {$pair_y - $core_y0}] $pitch] -starts_with POWER

lassign $m7_straps width spacing pitch
add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch \
  -offset $m7_offset -starts_with POWER

# The M8 and M9 straps start with a VDD strap centred on the first bump row and column.
lassign $m8_straps width spacing pitch
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch \
  -offset [fmod_positive [expr {$bump_y0 - $width / 2 - $core_y0}] $pitch] -starts_with POWER
lassign $m9_straps width spacing pitch
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch \
  -offset [fmod_positive [expr {$bump_x0 - $width / 2 - $core_x0}] $pitch] -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partitions
# Their supply pins are the M5 straps of their own grids, joined by vias to the M6
# straps that pass over them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters -halo $macro_halo
add_pdn_connect -grid partitions -layers {M5 M6}

# FIFOs
# Their supply pins are M4 bars across the macro, and the M5 straps drop onto them.
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells $macro_masters -halo $macro_halo
add_pdn_connect -grid fifos -layers {M4 M5}

pdngen

# Bump feed points
# Each bump feeds its net over its pad, at points along every M9 strap of that net that
# lies wholly under the pad. The list goes to sign-off's power sources and, as voltage
# sources, to the drop analysis of the placed design.
lassign $m9_straps strap_width strap_spacing strap_pitch
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_step}]
    set y [expr {$bump_y0 + $row * $bump_step}]
    set first [expr {$bump_x0 + ($net eq "VSS" ? $strap_width + $strap_spacing : 0)}]
    set strap [expr {$first + ceil(($x - $bump_pad / 2 + $strap_width / 2 - $first) / $strap_pitch) * $strap_pitch}]
    for {} {$strap + $strap_width / 2 <= $x + $bump_pad / 2} {set strap [expr {$strap + $strap_pitch}]} {
      for {set point [expr {$y - $bump_pad / 2 + $feed_step / 2}]} {$point < $y + $bump_pad / 2} {set point [expr {$point + $feed_step}]} {
        dict lappend sources $net [list $strap $point]
      }
    }
  }
}

# The points of one strap under one pad share a line.
set toml [open $report_dir/power_sources.toml w]
puts $toml "\[power\]"
dict for {net points} $sources {
  set lines {}
  set line {}
  foreach point $points {
    if {[llength $line] && [lindex $point 0] != $strap_x} {
      lappend lines [join $line ", "]
      set line {}
    }
    set strap_x [lindex $point 0]
    lappend line [format {["M9", %.3f, %.3f]} {*}$point]
  }
  lappend lines [join $line ", "]
  puts $toml "sources.$net = \["
  puts $toml "  [join $lines ",\n  "],"
  puts $toml "\]"
}
close $toml

foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set vsrc [open $build_dir/bumps.$net.vsrc w]
  foreach point [dict get $sources $net] {
    puts $vsrc [format "%.3f, %.3f, %.3f, %.2f" {*}$point $strap_width $volts]
  }
  close $vsrc
}

set summary [open $report_dir/2_pdn.bumps.rpt w]
puts $summary [format "bumps           %d columns x %d rows, %.1f um apart, first at %.3f %.3f um" $columns $rows $bump_step $bump_x0 $bump_y0]
dict for {net points} $sources {
  puts $summary [format "%-4s feed points %d" $net [llength $points]]
}
close $summary

# Clock plan
# No tree yet. The clk_core trunk will run on M6 at trunk_y between the outermost drops,
# and M7 drops will reach each partition's clock pin and the middle of each channel and
# bay. A drop that falls on an M7 strap moves east to the next clear track.
lassign $m7_straps width spacing pitch
set m7_pattern [list $width $spacing $pitch [expr {$core_x0 + $m7_offset}]]
lassign [vertical_tracks M7] track_origin track_pitch
proc clear_m7_track {x} {
  global m7_pattern track_origin track_pitch
  set x [snap $x $track_pitch $track_origin]
  while {![clear_of_straps $x $m7_pattern]} {
    set x [expr {$x + $track_pitch}]
  }
  return $x
}

set drops {}
foreach name $partition_order {
  set pin [[$block findInst $name] findITerm clk_core]
  set box [$pin getBBox]
  lappend drops [list $name [clear_m7_track [microns [expr {([$box xMin] + [$box xMax]) / 2}]]] [microns [$box yMax]]]
}
foreach west [lrange $partition_order 0 end-1] east [lrange $partition_order 1 end] {
  set x [microns [expr {([[[$block findInst $west] getBBox] xMax] + [[[$block findInst $east] getBBox] xMin]) / 2}]]
  lappend drops [list "channel $west | $east" [clear_m7_track $x] $partition_top]
}
set lease_x0 [microns [[[$block findInst u_lease] getBBox] xMin]]
set slice3_x1 [microns [[[$block findInst u_slice3] getBBox] xMax]]
lappend drops [list "gateway bay" [clear_m7_track [expr {$lease_x0 - $fifo_channel / 2}]] $partition_top]
lappend drops [list "register bay" [clear_m7_track [expr {($slice3_x1 + [microns [$core xMax]]) / 2}]] $partition_top]
set drops [lsort -real -index 1 $drops]

set root [[$block findBTerm clk_core] getBBox]
set plan [open $report_dir/2_pdn.clock_plan.rpt w]
puts $plan [format "clk_core pin     x = %.3f um on the north edge" [microns [expr {([$root xMin] + [$root xMax]) / 2}]]]
puts $plan [format "trunk            M6 at y = %.3f um, x = %.3f to %.3f um, %.3f um above the nearest M6 strap" \
  $trunk_y [lindex $drops 0 1] [lindex $drops end 1] [expr {$clock_trunk_band / 2}]]
foreach drop $drops {
  lassign $drop target x y
  puts $plan [format "M7 drop          x = %8.3f um, down to y = %.3f um  %s" $x $y $target]
}
close $plan

save_stage 2_pdn
