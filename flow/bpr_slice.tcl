# bpr_slice settings by stage

# Views
set macro_masters {fakeregfile_128x64 fakeram7_256x32}
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN*}

# Floorplan
# The outline was fixed at RTL freeze from the synthesized area at the 52% start
# utilization and the 82 um strip height (see the specification's floorplan sizes).
# The floorplan reports the utilization that the netlist gives in it.
set die_size {96.444 81.810}
set utilization 0.52
set core_margin 0.54
set macro_keepout 1.0
set ledger_channel 4.0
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
set m5_straps {0.12 0.072 5.4 0.3}
set complete_rail_stacks 1

# Scan
# Chains start at the edge that holds the scan ports.
set scan_chains 6
set scan_entry_edge east
set scan_column_width 5.0
set scan_exclude {}

# Placement
set place_density 0.60

# Reports
# The admission loop is timed between the decision unit's own registers, which holds the
# pool counters and the A4 decision in both the first-written and the restructured unit.
set loop_unit "u_decision.*"
set loop_bounded "u_decision.a4_admit_if_*"
