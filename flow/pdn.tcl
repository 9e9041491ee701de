# Power grid: M1 and M2 rails, straps on M3 to M5, supply pins on M5
source flow/common.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M3 straps sit halfway between the M5 straps, so that the M2 to M5 via stacks and the
# M3 straps feed the rails at alternate points.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M3 M4 M5} {
  lassign [set [string tolower $layer]_straps] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}

# SRAMs
# Their supply pins are M4 bars across the whole macro. The M5 straps pass over them,
# and this grid drops vias onto every bar that a strap crosses.
define_pdn_grid -name sram -voltage_domains CORE -macro -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Rails under the M4 straps
# Where an M4 strap lies over a rail of its own net, pdngen drops only the M4 to M5 via at
# each M5 strap and leaves out the M2 to M4 part of the stack. Those rails were then fed
# from the M3 straps alone, 10.8 um apart, and a clock leaf buffer on one of them set the
# slice's worst drop. Where a partition's settings ask for it, the stacks are completed
# here with the vias of pdngen's own stacks.
if {[info exists complete_rail_stacks] && $complete_rail_stacks} {
  set block [ord::get_db_block]
  set stack_clearance [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  foreach net_name {VDD VSS} {
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    set rails {}
    set m4_straps {}
    set m5_straps {}
    set vias {}
    set rail_vias {}
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set bottom [[[$box getBlockVia] getBottomLayer] getName]
        dict set vias $bottom,$x,$y [$box getBlockVia]
        if {$bottom eq "M2"} {
          dict lappend rail_vias $y $x
        }
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        M2 { lappend rails $rect }
        M4 { lappend m4_straps $rect }
        M5 { lappend m5_straps $rect }
      }
    }

    # M2 and M3 vias of a whole stack at an M5 strap
    set stack {}
    foreach m5 $m5_straps {
      set x [expr {([lindex $m5 0] + [lindex $m5 2]) / 2}]
      foreach key [dict keys $vias M2,$x,*] {
        set y [lindex [split $key ,] 2]
        if {[dict exists $vias M3,$x,$y]} {
          set stack [list [dict get $vias $key] [dict get $vias M3,$x,$y]]
          break
        }
      }
      if {$stack ne ""} {
        break
      }
    }
    lassign $stack via23 via34

    # The two vias' M3 shapes form a cross, and M3 takes rectangles only, so each stack
    # gets an M3 pad over both, as pdngen's own stacks have.
    set pad {0 0 0 0}
    foreach via $stack {
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "" && [[$box getTechLayer] getName] eq "M3"} {
          set pad [list [expr {min([lindex $pad 0], [$box xMin])}] [expr {min([lindex $pad 1], [$box yMin])}] \
            [expr {max([lindex $pad 2], [$box xMax])}] [expr {max([lindex $pad 3], [$box yMax])}]]
        }
      }
    }
    lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
    set m3 [[ord::get_db_tech] findLayer M3]

    set added 0
    foreach rail $rails {
      lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
      set y [expr {($rail_y0 + $rail_y1) / 2}]
      foreach m4 $m4_straps {
        lassign $m4 m4_x0 m4_y0 m4_x1 m4_y1
        if {$y < $m4_y0 || $y > $m4_y1} {
          continue
        }
        foreach m5 $m5_straps {
          set x [expr {([lindex $m5 0] + [lindex $m5 2]) / 2}]
          if {$x < max($rail_x0, $m4_x0) || $x > min($rail_x1, $m4_x1)} {
            continue
          }

          # a rail via of an M3 strap close by already feeds the rail there
          set clear 1
          if {[dict exists $rail_vias $y]} {
            foreach other [dict get $rail_vias $y] {
              if {abs($other - $x) < $stack_clearance} {
                set clear 0
              }
            }
          }
          if {!$clear} {
            continue
          }
          odb::dbSBox_create $wire $via23 $x $y STRIPE
          odb::dbSBox_create $wire $via34 $x $y STRIPE
          odb::dbSBox_create $wire $m3 [expr {$x + $pad_x0}] [expr {$y + $pad_y0}] \
            [expr {$x + $pad_x1}] [expr {$y + $pad_y1}] DRCFILL
          incr added
        }
      }
    }
    puts "$net_name: $added via stacks added on rails under M4 straps"
  }
}

save_stage 2_pdn
