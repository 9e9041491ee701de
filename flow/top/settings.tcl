# bpr_top settings by stage

# Views
set partition_masters {bpr_slice bpr_lease}
set macro_masters {fakeregfile_64x64}
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Floorplan
# Partitions from west to east, between the gateway bay and the register bay. The outline
# was fixed at RTL freeze (6.0 : 1); the bays and channels fill its length, and the rims
# take what the partitions leave of its height, so they must come out between rim_min
# and channel_max.
set partition_order {u_lease u_slice0 u_slice1 u_slice2 u_slice3}
set die_size {588.546 98.010}
set core_margin 0.54
set gateway_bay 30.0
set register_bay 12.0
set channel 8.0
set channel_max 10.0
set rim_min 5.0
set fifo_channel 6.0
set macro_halo 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Partition origins stay on the common grid of the sites and rows (0.054 x 0.27 um) and
# the M5 and M4 tracks (0.048 um), so that their pins land on the top's tracks.
set partition_grid {0.432 2.16}

# Pins
# Vertical pins and clock drops keep this much clear of the straps on their layer.
set strap_clearance 0.15

# Routing
# Signals cross the partitions on M6 and M7. M8 and M9 carry power alone. M1 carries the
# cells' pins and rails only: a routed M1 wire that crosses a pin over its V0 leaves the
# V0 without M1 edges on two opposite sides, which the kit's rule V0.M1.AUX.3 forbids.
set signal_layers M2-M7

# Power grid
# Straps are given as {width spacing pitch}. The M5 straps repeat the slices' own
# pattern, read from their supply pins. Offsets are derived in pdn.tcl, except on M7.
set rail_width 0.018
set m6_straps {0.288 0.384 10.8}
set m7_straps {0.544 0.512 10.8}
set m7_offset 5.4
set m8_straps {1.6 2.4 8.0}
set m9_straps {1.6 2.4 8.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set clock_trunk_band 1.0

# Bumps
# The bumps form a checkerboard of VDD and VSS on a 20 um grid, so each rail has its own
# lattice at a 40 um pitch. With VDD and VSS straps 4 um apart on M9, every pad covers
# at least two whole straps of its own net.
set bump_pitch 40.0
set bump_pad 16.0
set feed_step 2.0

# Scan
# The partitions bring their own chains to the top ports from the first bit named here.
# The top's own chains are stitched by clock, and start and end at the east edge.
set partition_chains {u_slice0 0 u_slice1 6 u_slice2 12 u_slice3 18 u_lease 24}
set chains_per_partition 6
set top_chains {clk_core {30 31} clk_d2d {32} clk_reg {33}}
set chain_limit 1500
set scan_column_width 5.0
set scan_exclude {u_core_reset_sync.* u_d2d_reset_sync.* u_reg_reset_sync.*}

# Placement
set place_density 0.60

# Drop analysis
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set supply_volts 0.63
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
