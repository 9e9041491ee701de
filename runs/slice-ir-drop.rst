===========================
Static IR drop of the slice
===========================

The slice's static drop went from 0.20% in release 1.1 to 0.43% at 900 MHz
and 0.48% at 1.0 GHz in release 1.2, against a limit of 0.5%, while the
power grid stayed as it was. The worst point moved from a clock leaf buffer
in the middle of the slice to the record pipeline of bank 3, at the row ends
beside the west edge of the east bank pair.

Figures of release 1.1 come from ``signoff run signoff/bpr_slice.toml --only
ir`` on the routed slice of commit c7f2dc8. Figures of release 1.2 come from
the sign-off outputs of its ``make signoff`` run of commit f155a6a. The change was
measured with ``signoff run signoff/bpr_slice_ghz.toml --only ir,timing`` and
``signoff run signoff/bpr_slice.toml --only ir,timing`` on a clean layout of
commit 5f88c21, which makes it.

Cause
=====

We read the per-instance voltages of both releases, the cells and their power
around the worst point, and the supply wires over it. Two things meet there.

The first is the grid. The VSS and VDD straps of M4 lie exactly over the two
rails of every 40th row (rows 10, 50, 90 and so on up to 290). On those
rails pdngen puts only the M4 to M5 via at each M5 strap and leaves out the
M2 to M4 part of the stack, so they are fed from the M3 straps alone, 10.8 um
apart, while every other rail also has a stack at each M5 strap. Row 130, for
example, has its VDD rail at y = 35.91 um (special wires of ``final.def``)::

   VIA23_1_2_36_36  68.274 35.910     M3 strap to rail
   VIA34_2_1_58_52  68.274 35.952     M3 strap to M4 strap
   VIA45_2_2_58_58  71.232 35.952     M4 strap to M5 strap, no via down to the rail

East of the M3 strap at x = 68.27 um the rail runs 5.9 um to its end at the
east pair's halo (x = 74.14 um) with no feed point. This grid is the same in
both releases.

The second is the clock tree. Closed at 1.0 GHz with the same tree command,
the tree builder filled its leaf clusters to about 43 registers where release
1.1 had about 20 (``CTS-0016`` in ``7_cts.log``)::

   1.1: Created 196 clock buffers ... Fanout distribution ... 19:42, 20:49, 21:29
   1.2: Created 102 clock buffers ... Fanout distribution ... 42:10, 43:20, 44:9

So each leaf buffer draws about twice the current (8.1 uW on average in
release 1.1 at 900 MHz, 16.1 uW in release 1.2 at 900 MHz and 17.9 uW at
1.0 GHz). In release 1.2, ``clkbuf_leaf_53_clk_core`` (BUFx12, LVT, 19.4 uW
at 1.0 GHz) landed in row 130 at x = 70.47 um, 2.2 um east of the nearest feed,
with some 25 flops of bank 3's record pipeline around it. The solver's currents
show about 34 uA flowing east along the M1 and M2 rails past x = 69 um, which is
most of the 3.39 mV. In release 1.1 the worst point was also a leaf buffer on
such a rail (``clkbuf_leaf_56_clk_core`` at y = 46.71 um), but it drew 8.2 uW.

The review's suspicion of a local cluster of upsized or SLVT cells does not
hold. In a 5 um by 5 um window around the worst point the only upsized cell is
the leaf buffer itself, and release 1.2 has less cell area and less SLVT there
than release 1.1:

================================  ============  ============  ============
Window at (72.5, 36.0) um         1.1, 900 MHz  1.2, 900 MHz  1.2, 1.0 GHz
================================  ============  ============  ============
Cell area per um2                 0.679         0.645         0.645
SLVT area (um2)                   0.46          0.22          0.22
Power in the window (uW)          35.5          43.5          48.2
Largest cell                      BUFx5 SLVT,   BUFx12 LVT,   BUFx12 LVT,
                                  7.9 uW        17.4 uW       19.4 uW
================================  ============  ============  ============

Over the whole slice the SLVT cell count even fell (6,722 to 6,448 instances)
and the design area moved by 0.6%.

Change
======

The power grid stage now completes the stacks on the rails under the M4
straps (``complete_rail_stacks`` in the slice's settings). After pdngen it adds
the M2 and M3 vias of pdngen's own stacks, with their M3 pad, at each M5 strap
that crosses such a rail inside its M4 strap, and it leaves out a point where
an M3 strap's rail via stands closer than 0.3 um (in the ledger channel). That
gives 116 stacks on each net, and every rail is then fed at each M5 strap.

A first form of the script left out the M3 pad, and the router then reported
480 rect-only markers on M3 and 48 cut markers on V2 in the ledger channel.
The form that was committed routes with no marker.

The placed cells and the clock tree are release 1.2's (the placed DEF's
components and the tree builder's report are unchanged), and only the routing
moved. The abstract LEF is identical to release 1.2's. We ran
``scripts/compare_views.py`` on the slice's LEF and slow and fast Liberty
views against release 1.1's hand-off, as ``make compare-views`` does, and it
finds no structural difference (2,496 value changes, in area, pin capacitance
and timing). The leaf clusters were left as the tree builder made them.

Results
=======

.. figure:: ../doc/images/slice_ir_drop.png

   Drop on VDD over the slice, from 0 (dark blue) to 3.5 mV (red), with the
   leaf buffers in black and the macros in grey: release 1.1 at 900 MHz,
   release 1.2 at 1.0 GHz and the change at 1.0 GHz. Row 130 is the bright
   line across the middle of release 1.2.

The worst point is now ``clkbuf_leaf_66_clk_core`` (BUFx10, LVT, 14.5 uW) in
the ledger channel, on an ordinary rail, where release 1.2 read 1.71 mV too.
The former worst point reads 0.65 mV.

=============================  ==========================  ===========================
Figure                         Release 1.2                 With the change
=============================  ==========================  ===========================
Drop at 1.0 GHz                0.48% (3.39 mV)             0.24% (1.67 mV)
Drop at 900 MHz                0.43% (3.04 mV)             0.21% (1.50 mV)
Worst instance (both grades)   bank 3's ``a3_record[20]``  ``clkbuf_leaf_66_clk_core``
Setup at SS, 1.0 GHz           +58.2 ps                    +55.3 ps
Hold at FF, 1.0 GHz            +10.2 ps                    +10.5 ps
A3 against its bound, 1.0 GHz  +65.7 ps                    +61.6 ps
Loop at sign-off, 1.0 GHz      +116.3 ps                   +128.6 ps
Setup at SS, 900 MHz           +73.7 ps                    +69.6 ps
Hold at FF, 900 MHz            +10.2 ps                    +10.5 ps
A3 against its bound, 900 MHz  +73.7 ps                    +69.6 ps
Flow's routed loop, 1.0 GHz    +105.6 ps                   +121.6 ps
=============================  ==========================  ===========================

The timing rows are sign-off's (func, SS for setup, FF for hold), except the
last, which is the flow's ``final.loop.rpt``. The loop at sign-off is the
worst path from the decision unit into a pool counter. The timing moved only
by the routing and stays within the bounds of the Admission loop record. Release 1.1
read 0.20% (1.39 mV) at 900 MHz in the run named above.

Stepping B
==========

``make final-bpr_slice_b`` then ran the ECO on the new routed slice. Its cell
report (``eco_b.cells.rpt``) gives 233 cells added, 43 removed, 33 resized and
6 moved, so 239 of the 300 added and moved, against 96 on release 1.2's base.
The netlist update proved fewer nets of the new base equal (3,838 against
3,928) and brought in 217 cells against 80. The flow's A3 report of stepping
B reads +102.8 ps and its loop report +109.0 ps.

The frozen check's exceptions named release 1.2's removed gates, and 21 of them
matched no change, so the list was written anew from the cell report (41
removed gates and 6 resized or shifted cells besides the four flops). With it
``signoff run signoff/bpr_slice_b_ghz.toml --only frozen`` and the same run of
``signoff/bpr_slice_b.toml`` pass.

Not run
=======

Only the ``ir``, ``timing`` and ``frozen`` checks were run on the new layout,
not a whole sign-off. ``runs/signoff.csv`` still holds release 1.2's figures,
and its setup slack for ``bpr_slice_ghz`` (+58.2 ps) is 5% off the new
+55.3 ps, so the ``record`` check will ask for a new row after a whole run.
Flat timing of the die, the top's drop and the stacked drop with the new
slice's power, ``make handoff`` with ``make compare-views``, the stepping-B
sign-off beyond ``frozen`` and the top of stepping B were not run. The lease
partition has the same M4 strap layout, so its grid has the same gap, but its
settings leave the new step off and it was not rebuilt. Its stages will run
again once, because the power grid stage's text changed.

A trial that capped the leaf clusters at 20 registers
(``set_cts_config -sink_clustering_size 20``) was laid out and not signed off.
Its flow report lost 26.7 ps on the loop (+78.9 ps against +105.6 ps), below
the about 105 ps that the loop needs there, so it was dropped.

The release run
===============

The clean ``make signoff`` of commit 0039830 built the same databases as the
trial (the same MD5 sums of every level's DEF) and signed them off at both
grades: the slice's drop is 0.21% (1.50 mV) at 900 MHz and 0.24% (1.67 mV) at
1.0 GHz, and the stacked drop at each partition's place is at worst 14.92 mV
and 15.49 mV (16.02 and 16.71 mV in release 1.2). The same run shows a cost
that the trial did not read. The new vias changed the slice's routing, and
the repair on extracted wires after routing met 139 endpoints under its
50 ps target where release 1.2's met 53 (``10_eco.log``)::

   rel 1.2   Resized 121 instances: 12 up, 0 up match, 3 down, 106 VT
   rel 1.3   Inserted 182 buffers.
             Resized 2774 instances: 456 up, 0 up match, 171 down, 2147 VT

The routed slice is therefore 17.0% SLVT (3,638 of 21,406 cells) against 8.0%
in release 1.2, under the limit of 25%, and its leakage at sign-off's typical
corner is 0.70 mW. The count of SLVT instances under Cause above (6,722 to
6,448) compares releases 1.1 and 1.2 and was not made as the project's SLVT
check counts, which reads 8.0% for release 1.2's routed slice and 17.0% for
this one. Why the rerouted wires needed so much more repair was not
analysed.
