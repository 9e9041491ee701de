# bpr_lease settings by stage

# Views
set macro_masters {fakeram_256x64 fakeram7_64x28}
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN*}

# Floorplan
# The outline was fixed at RTL freeze from the synthesized area at the 52% start
# utilization and the 82 um strip height (see the specification's floorplan sizes).
# The floorplan reports the utilization that the netlist gives in it.
set die_size {126.846 81.810}
set utilization 0.52
set core_margin 0.54
set macro_keepout 1.0
set table_channel 6.0
set gateway_channel 6.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_strap_clearance 0.15

# Routing
# M1 carries the cells' pins and rails only, and the top owns M6 and above.
set signal_layers M2-M5
set clock_layers M4-M5

# Power grid
# Straps are given as {width spacing pitch offset}, offsets from the core's lower left.
set rail_width 0.018
set m3_straps {0.090 0.144 10.8 2.7}
set m4_straps {0.12 0.192 10.8 2.7}
# The estimate banks drew 0.58% of drop at the first sign-off through the few vias that
# the M5 straps put on their M4 supply bars, so the lease's M5 straps stand at half the
# slice's pitch. Straps of the macros' own grid would not join the core's.
set m5_straps {0.12 0.072 2.7 0.3}

# Scan
# Chains start at the edge that holds the scan ports.
set scan_chains 6
set scan_entry_edge east
set scan_column_width 5.0
set scan_exclude {}
# Each chain ends on the flop that ended it in release 1.1, so that the scan outputs keep
# their relation to the functional outputs in the partition's timing views (the same_signal
# attribute that the views' comparison with release 1.1 reads).
set scan_chain_tails {
  0 {u_report.gw_tx_flit\[13\]$_SDFFE_PP0P_}
  1 {u_estimate.hold_value\[2\]$_SDFFE_PP0P_}
  2 {u_report.gw_tx_flit\[18\]$_SDFFE_PP0P_}
  3 {u_report.gw_tx_flit\[48\]$_SDFFE_PP0P_}
  4 {u_engine.revoking_count\[2\]$_SDFFE_PP0P_}
  5 {u_free_map.free_bits\[233\]$_SDFFE_PP1P_}
}

# Placement
set place_density 0.60

# Reports
set loop_unit ""
set loop_bounded ""
