# Floorplan: the strip from the partitions' abstracts, partitions, FIFOs, pins, taps
source flow/top/common.tcl

read_views
read_verilog $::env(TOP_NETLIST)
link_design $design
read_timing
set block [ord::get_db_block]

# Partitions and FIFOs by query
foreach name $partition_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "partition $name is not a block instance of the netlist"
  }
  dict set partition_size $name [list [microns [[$inst getMaster] getWidth]] [microns [[$inst getMaster] getHeight]]]
}
set fifos [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  $inst getName
}]]
if {[llength $fifos] != 2} {
  error "expected two FIFO macros, found [llength $fifos]"
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
lassign $partition_grid grid_x grid_y

# Length
# West to east: the gateway bay, the lease partition, the four slices and the register
# bay, with a channel after each partition. Partition origins stand on the partition
# grid, so channels come out a little over the setting.
lassign [dict get $partition_size u_lease] lease_width
lassign [dict get $partition_size u_slice0] slice_width
set lease_x [snap [expr {$core_margin + $gateway_bay}] $grid_x 0 ceil]
set slice_x [snap [expr {$lease_x + $lease_width + $channel}] $grid_x 0 ceil]
set slice_pitch [snap [expr {$slice_width + $channel}] $grid_x 0 ceil]
dict set partition_x u_lease $lease_x
foreach index {0 1 2 3} {
  dict set partition_x u_slice$index [expr {$slice_x + $index * $slice_pitch}]
}
set slice3_x1 [expr {[dict get $partition_x u_slice3] + $slice_width}]

# Outline
# The die is fixed at RTL freeze. The register bay takes what the partitions leave of
# the length, and must still be as wide as its setting.
lassign $die_size die_width die_height
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
if {$core_x1 - $slice3_x1 < $register_bay - 1e-6} {
  error [format "register bay of %.3f um is under its %.1f um" [expr {$core_x1 - $slice3_x1}] $register_bay]
}

# Rims
# The rims share what the outline leaves over the partitions. The partitions stand on the
# partition grid, so of the two nearest positions we take the one that splits the rims
# more evenly within their limits.
set partition_height [tcl::mathfunc::max {*}[lmap size [dict values $partition_size] { lindex $size 1 }]]
set rims [expr {$core_y1 - $core_margin - $partition_height}]
set partition_y ""
foreach round {floor ceil} {
  set y [snap [expr {$core_margin + $rims / 2}] $grid_y 0 $round]
  set south [expr {$y - $core_margin}]
  set north [expr {$rims - $south}]
  if {min($south, $north) < $rim_min || max($south, $north) > $channel_max} continue
  if {$partition_y eq "" || abs($south - $north) < abs($rim_south - $rim_north)} {
    set partition_y $y
    set rim_south $south
    set rim_north $north
  }
}
if {$partition_y eq ""} {
  error [format "rims of %.3f um in all cannot be split between %.1f and %.1f um a side" $rims $rim_min $channel_max]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Partitions
foreach name $partition_order {
  place_macro -macro_name $name -location [list [dict get $partition_x $name] $partition_y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}

set gateway_bay [expr {$lease_x - $core_margin}]
set register_bay [expr {$core_x1 - $slice3_x1}]
foreach west [lrange $partition_order 0 end-1] east [lrange $partition_order 1 end] {
  set width [expr {[dict get $partition_x $east] - [dict get $partition_x $west] - [lindex [dict get $partition_size $west] 0]}]
  if {$width > $channel_max} {
    error "channel between $west and $east of $width um is over $channel_max um"
  }
  dict set channels "$west $east" $width
}

# Standard cells stay off the partitions and out of a halo round them.
foreach name $partition_order {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
    [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

# FIFOs
# One column in the gateway bay, a channel west of the lease partition for the core
# side of the gateway. The regfile's pins are on its west side, so both are mirrored to
# face east, towards the lease partition's gateway pins.
set fifo_master [[ord::get_db] findMaster fakeregfile_64x64]
set fifo_width [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]
set fifo_x [snap [expr {[dict get $partition_x u_lease] - $fifo_channel - $fifo_width}] $site_width 0 floor]
set fifo_y [snap [expr {$partition_y + ($partition_height - 2 * $fifo_height) / 2}] $grid_y 0]
foreach name $fifos {
  place_macro -macro_name $name -location [list $fifo_x $fifo_y] -orientation MY
  [$block findInst $name] setPlacementStatus FIRM
  set fifo_y [snap [expr {$fifo_y + $fifo_height}] $grid_y 0 ceil]
}

# Admission and release pins
# Each port stands under or over the slice pin that it feeds or that drives it, on the
# same M5 track where the top's straps and the other pins leave it free, else on the
# nearest free track. Pins keep one free track between them.
set straps [m5_pattern]
lassign [vertical_tracks M5] track_origin track_pitch
set taken {}
proc free_track {x} {
  global straps taken track_origin track_pitch
  set x [snap $x $track_pitch $track_origin]
  for {set step 0} {1} {incr step} {
    foreach candidate [list [expr {$x + $step * $track_pitch}] [expr {$x - $step * $track_pitch}]] {
      set clear [clear_of_straps $candidate $straps]
      foreach other $taken {
        if {abs($other - $candidate) < 1.5 * $track_pitch} { set clear 0 }
      }
      if {!$clear} continue
      lappend taken $candidate
      return $candidate
    }
  }
}

foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(adm|rel)_} $port -> interface]} continue
  set slice_pin {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bpr_slice"} { set slice_pin $iterm }
  }
  if {$slice_pin eq ""} {
    error "port $port reaches no slice pin"
  }
  set box [$slice_pin getBBox]
  set x [free_track [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  set y [expr {$interface eq "adm" ? 0 : $die_height}]
  place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
}

# Core clock and reset at the middle of the north edge
foreach port {clk_core rst_core_n} {
  set x [free_track [expr {$die_width / 2}]]
  place_pin -pin_name $port -layer M5 -location [list $x $die_height] -force_to_die_boundary
}

# Link, register port and test pins
# The two local clocks enter at the middle of their edges.
place_pin -pin_name clk_d2d -layer M4 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
place_pin -pin_name clk_reg -layer M4 -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
# The pin placer put the link pins on the west edge and the register port, reset and test
# pins on the east edge, clear of the corners. Its assignment follows the netlist, so the
# one of release 1.0 is kept as a setting and integration's wiring holds.
source flow/top/pins.tcl
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pin [$bterm getName] has no place"
  }
}

# Taps
# Rows are cut around the partitions and FIFOs by the halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Outline report
set outline [open $report_dir/1_floorplan.outline.rpt w]
puts $outline [format "die             %8.3f x %.3f um, %.2f : 1" $die_width $die_height [expr {$die_width / $die_height}]]
puts $outline [format "core            %8.3f x %.3f um" [expr {$core_x1 - $core_margin}] [expr {$core_y1 - $core_margin}]]
puts $outline [format "rims            %8.3f um south, %.3f um north" $rim_south $rim_north]
puts $outline [format "gateway bay     %8.3f um" $gateway_bay]
puts $outline [format "register bay    %8.3f um" [expr {$core_x1 - $slice3_x1}]]
dict for {pair width} $channels {
  puts $outline [format "channel         %8.3f um  %s" $width [join $pair " | "]]
}
foreach name $partition_order {
  lassign [dict get $partition_size $name] width height
  puts $outline [format "%-15s %8.3f %8.3f  %.3f x %.3f um" $name [dict get $partition_x $name] $partition_y $width $height]
}
puts $outline [format "M5 straps       %.3f wide, %.3f apart, pitch %.3f, offset %.3f um" {*}$straps]
close $outline

save_stage 1_floorplan
