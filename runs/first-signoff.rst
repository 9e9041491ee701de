=========================
First whole sign-off runs
=========================

The first whole ``signoff run`` of each level, one at a time, on the routed
databases: the lease partition and the slice from the partition back end of
commit abbc0fc, the top from commit 69b8475 with the partitions' routed
timing views. All three ended SIGNOFF FAIL, with most checks passing:

=========  ======  ======  ==========================================
Level      Passed  Failed  Failed checks
=========  ======  ======  ==========================================
bpr_lease  25      3       structure, ir, record
bpr_slice  27      2       structure, record
bpr_top    26      3       crossings, ir, levels
=========  ======  ======  ==========================================

Timing, DRC, LVS, routing, gate-level simulation from random starts and all
ones, equivalence, coverage and mutants passed at every level. Slack at
sign-off: slice +36.4 ps setup at SS and +3.8 ps hold at FF, lease +46.9 and
+5.6 ps, top +104.0 and +6.2 ps.

Causes and fixes
================

**structure** (both partitions). The unread inputs were the fields that no
message to a slice uses (value, source and destination) and the bits that the
report flit's format leaves zero::

   fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input":
   gw_rx_flit[18], gw_rx_flit[19], gw_rx_flit[20], gw_rx_flit[21], gw_rx_flit[22] and 32 more

They are listed under ``[[allow]]`` with that reason.

**ir** (lease). The first estimate bank drew the most drop, through the few
vias that the core's M5 straps put on its M4 supply bars::

   fail drop/VDD: 0.57914 % (at most 0.5), 4.05 mV at u_estimate.g_bank[0].u_ram.u_macro (13.903, 10.992)

The first attempt gave the lease's macros M5 straps of their own at a quarter of
the core's pitch (commit 69b8475). Those straps did not join the core's, so the
second run found the SRAMs cut off from both supplies (grid, macros, LVS and the
drop failed). The lease's core M5 straps now stand at half the slice's pitch
instead (commit f90cfd0), which gives 0.37% (2.57 mV) at sign-off. The slice read
0.19% (1.30 mV) and needed no change.

**ir** (top). The bump feed points in the configuration had been typed from an
earlier outline and lay on no strap of the present one (``power.sources: ['M9',
15.002, 2.14] lies on no wire of VDD``). They are now written by ``make
power-sources`` from the power grid stage.

**crossings** (top). The asynchronous assertion of ``rst_d2d_n`` and
``rst_reg_n`` reached every flop of their domains through the synchronizers'
clear (248 unlisted crossings). The core already had one plain flop after its
synchronizer, so only that flop was reached. The link and register port
domains now have the same stage (commit 4ab34d5), and the crossings are listed.

**levels** (top) follows from the partitions, which had not yet passed a whole
run. **record** needs a run with ``--record``. At commit f90cfd0 both
partitions pass a whole run, recorded in ``runs/signoff.csv``.

Not checked here: flat timing across the hierarchy with routed parasitics, the
scan shift simulation on the routed netlists, and the channel and rim widths
of the routed top. They are the project's own checks and come next.
