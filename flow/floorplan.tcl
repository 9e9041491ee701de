# Floorplan: the frozen outline, macros, pins, taps
source flow/common.tcl

read_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_timing
set block [ord::get_db_block]

# Outline
# The die is fixed at RTL freeze, so the outline is a setting, not a result of synthesis.
# The core keeps the margin on each side and must hold whole rows and sites.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 1e-6 || abs($rows * $row_height - $core_height) > 1e-6} {
  error [format "core %.3f x %.3f um is not a whole number of sites and rows" $core_width $core_height]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set outline [open $report_dir/1_floorplan.outline.rpt w]
puts $outline [format "cell area      %10.1f um2" $cell_area]
puts $outline [format "core           %10.3f x %.3f um (%d rows of %d sites)" $core_width $core_height $rows $sites]
puts $outline [format "die            %10.3f x %.3f um" $die_width $die_height]
puts $outline [format "utilization    %10.1f %%" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $outline

# Helpers for the placement of macros and pins
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc snap {value step origin {round round}} {
  return [expr {$origin + [tcl::mathfunc::$round [expr {($value - $origin) / $step}]] * $step}]
}

# Every port must have a place once the level's pins are in.
proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![llength [$bterm getBPins]]} {
      error "pin [$bterm getName] has no place"
    }
  }
}

# North and south pins stand on M5 tracks clear of the M5 supply straps.
proc strap_free_tracks {from to} {
  global core_x0 m5_straps pin_strap_clearance
  lassign $m5_straps width spacing pitch offset
  set tracks {}
  for {set x [snap $from 0.048 0.012 ceil]} {$x <= $to} {set x [expr {$x + 0.048}]} {
    set phase [expr {fmod($x - $core_x0 - $offset + $pin_strap_clearance, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    if {$phase > 2 * $width + $spacing + 2 * $pin_strap_clearance} { lappend tracks $x }
  }
  return $tracks
}

proc instances_of {master} {
  return [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]]
}

proc size_of {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

proc fix_macros {names} {
  foreach name $names {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}

proc ports {pattern} {
  return [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]]
}

# Clock, at the middle of the north edge under the top's clock drop
set clock_x [lindex [strap_free_tracks [expr {$die_width / 2}] [expr {$die_width / 2 + 1.0}]] 0]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x $die_height] -force_to_die_boundary

# Macros and pins of this level
source flow/$design.floorplan.tcl

# Keep-outs
# Each macro gets a halo of macro_keepout on every side but those that its level leaves
# open for a channel. Rows are cut along the halos, and the placer keeps out of them.
set keepout [expr {round($macro_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set widths {}
  foreach side {west south east north} {
    lappend widths [expr {[list [$inst getName] $side] in $open_sides ? 0 : $keepout}]
  }
  odb::dbBox_create $inst {*}$widths
  set halo [$inst getTransformedHalo]
  if {[list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] ne $widths} {
    error "[$inst getName]: its [$inst getOrient] halo cannot leave these sides open: $open_sides"
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 1_floorplan
