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
save_stage 2_pdn
