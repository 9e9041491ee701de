# bpr_lease macros and pins

# Macros by master
set tables [instances_of fakeram_256x64]
set estimates [instances_of fakeram7_64x28]
if {[llength $tables] != 2 || [llength $estimates] != 4} {
  error "expected two table macros and four estimate banks, found [llength $tables] and [llength $estimates]"
}
lassign [size_of fakeram_256x64] table_width table_height
lassign [size_of fakeram7_64x28] estimate_width estimate_height

# Lease table
# The two halves stand side by side in the north part near the west edge, both mirrored
# so that their pins face the engine to the east. The western half's pins reach the
# engine through the channel between the halves.
set table_y [snap [expr {$core_y1 - $table_height}] $row_height $core_y0 floor]
set west_table_x $core_x0
set east_table_x [snap [expr {$core_x0 + $table_width + $table_channel}] $site_width $core_x0 ceil]
place_macro -macro_name [lindex $tables 0] -location [list $west_table_x $table_y] -orientation MY
place_macro -macro_name [lindex $tables 1] -location [list $east_table_x $table_y] -orientation MY

# Estimate banks
# A column in the south part near the west edge, with the pins (west side in R0) facing
# the gateway. The column is set in from the edge by a channel for the receive register
# that writes them, and it stands in the middle of the span below the table.
set estimate_x [snap [expr {$core_x0 + $gateway_channel}] $site_width $core_x0 ceil]
set column_height [expr {4 * $estimate_height}]
set estimate_y [snap [expr {$core_y0 + ($table_y - $core_y0 - $column_height) / 2}] $row_height $core_y0]
foreach name $estimates {
  place_macro -macro_name $name -location [list $estimate_x $estimate_y] -orientation R0
  set estimate_y [snap [expr {$estimate_y + $estimate_height}] $row_height $core_y0 ceil]
}
fix_macros [concat $tables $estimates]
set open_sides {}

# Pins
# Gateway and die number on the west edge below the table, ring station, register
# broadcast, reset and scan on the east edge, where the lease station stands
set table_bottom [expr {$table_y - $macro_keepout}]
# Pins as released
# The pin placer put the gateway pins on the west edge below the tables and the ring,
# register broadcast, reset and scan pins on the east edge. Its assignment follows the
# netlist, so the one of release 1.0 is kept as a setting.
source flow/bpr_lease.pins.tcl
check_pins_placed
