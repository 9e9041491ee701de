# bpr_slice macros and pins

# Macros by master
set banks [instances_of fakeregfile_128x64]
set ledgers [instances_of fakeram7_256x32]
if {[llength $banks] != 4 || [llength $ledgers] != 1} {
  error "expected four record banks and one ledger, found [llength $banks] and [llength $ledgers]"
}
set ledger [lindex $ledgers 0]
lassign [size_of fakeregfile_128x64] bank_width bank_height
lassign [size_of fakeram7_256x32] ledger_width ledger_height

# Record banks
# Two stacked pairs at the west and east sides with all pins facing the decision unit
# between them. The regfile's pins are on its west side, so the west pair is mirrored.
# The ledger and its channel stand east of the east pair.
set pair_y [snap [expr {$core_y0 + ($core_height - 2 * $bank_height) / 2}] $row_height $core_y0]
set upper_y [snap [expr {$pair_y + $bank_height}] $row_height $core_y0 ceil]
set ledger_x [snap [expr {$core_x1 - $ledger_width}] $site_width $core_x0 floor]
set west_x $core_x0
set east_x [snap [expr {$ledger_x - $ledger_channel - $bank_width}] $site_width $core_x0 floor]
place_macro -macro_name [lindex $banks 0] -location [list $west_x $pair_y] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [lindex $banks 2] -location [list $east_x $pair_y] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $east_x $upper_y] -orientation R0

# Ledger
# It stands flush with the east core edge, beside the slice's ring station in the channel
# east of the slice. Its pins face the channel between it and the east pair, which is
# left for their wires and hold buffers. The ledger keeps its halo on that side too,
# because rows and rails that run up to its edge short its obstructions on M1 and M2 and
# wall in the pins that share a row with an M4 strap.
set ledger_y [snap [expr {$core_y0 + ($core_height - $ledger_height) / 2}] $row_height $core_y0]
place_macro -macro_name $ledger -location [list $ledger_x $ledger_y] -orientation R0
fix_macros [concat $banks $ledger]
set open_sides {}

# Channels under and over the east pair
# Every wire between the east-edge pins and the logic passes through the rows below and
# above the east pair, and with cells in them too the router could not close there. Soft
# blockages keep the placer out of those rows and leave the taps in place.
set channel_x0 [expr {round(($east_x - $macro_keepout) * $dbu)}]
set channel_x1 [expr {round(($east_x + $bank_width + $macro_keepout) * $dbu)}]
set south_channel [odb::dbBlockage_create $block $channel_x0 [expr {round($core_y0 * $dbu)}] \
  $channel_x1 [expr {round(($pair_y - $macro_keepout) * $dbu)}]]
set north_channel [odb::dbBlockage_create $block $channel_x0 \
  [expr {round(($upper_y + $bank_height + $macro_keepout) * $dbu)}] $channel_x1 [expr {round($core_y1 * $dbu)}]]
$south_channel setSoft
$north_channel setSoft

# Pins
proc spread_pins {names edge from to} {
  global die_height
  set tracks [strap_free_tracks $from $to]
  set count [llength $names]
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {$count == 1 ? [llength $tracks] / 2 : round($index * ([llength $tracks] - 1.0) / ($count - 1))}]
    place_pin -pin_name [lindex $names $index] -layer M5 -location [list [lindex $tracks $track] $y] -force_to_die_boundary
  }
}

# Admission on the south edge and release on the north edge, spread over the span
# between the record pairs, where the admission logic sits
set logic_x0 [expr {$west_x + $bank_width + $macro_keepout}]
set logic_x1 [expr {$east_x - $macro_keepout}]
spread_pins [ports adm_*] south $logic_x0 $logic_x1
spread_pins [ports rel_*] north $logic_x0 $logic_x1

# East-edge pins as released
# The pin placer put the ring pins above the ledger and the register broadcast, reset and
# scan pins below it. Its assignment follows the netlist, so the one of release 1.0 is
# kept as a setting and a later netlist moves no pin that the top is wired to.
source flow/bpr_slice.pins.tcl
check_pins_placed
