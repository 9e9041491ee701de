===========
Release 1.1
===========

Release 1.1 is the clean ``make signoff SIGNOFF_RECORD=1`` run of commit
c7f2dc8: a fresh clone with an empty build folder, beside the locked limits,
on 8 threads. It built both revisions to GDS, ran the sign-off command on all
five configurations one at a time, the own checks of both revisions and the
hand-off views. Every step passed, in 41.8 minutes:

=======================  ========  =========================================
Step                     Time (s)  Result
=======================  ========  =========================================
layout                   137       base partitions, abstracts and top
stepping-b sources       0         patches applied with no fuzz
layout of stepping B     53        ECO on the slice, abstracts, top
sign-off bpr_slice       335       SIGNOFF PASS, 28 checks passed
sign-off bpr_lease       353       SIGNOFF PASS, 28 checks passed
sign-off bpr_top         545       SIGNOFF PASS, 29 checks passed
sign-off bpr_slice_b     370       SIGNOFF PASS, 29 checks passed
sign-off bpr_top_b       573       SIGNOFF PASS, 30 checks passed
own checks, base         61        targets, SLVT, four-state reset, scan
                                   shift through 34 chains, flat timing
channels                 2         channel and rim widths
own checks, stepping B   38        the same on the stepping-B slice and die
hand-off views           42        both revisions
=======================  ========  =========================================

``record`` reads N/A in these runs, because they wrote their figures into
``runs/signoff.csv`` (``--record``) instead of comparing them.

The release bars, ``signoff run --release`` on each configuration in the same
checkout afterwards, one at a time, all gave SIGNOFF PASS: bpr_slice 29 checks
(307 s), bpr_lease 29 (311 s), bpr_top 30 (554 s), bpr_slice_b 30 (372 s) and
bpr_top_b 31 (564 s). Their ``record`` check compared each run's figures with
the recorded ``runs/signoff.csv`` and found them equal.

A first attempt failed
======================

The same run on commit 360a9c5 passed every layout and sign-off step (SIGNOFF
PASS on all five configurations) and the hand-off views, but failed the own
checks of both revisions in 41 minutes::

  FAIL func slow: no figures (No such file or directory), so the session did
  not finish (see func_slow.log): Error: flat_timing.tcl, 38 53206 instances
  have no timing view: FILLER_0_10002 (FILLERxp5_ASAP7_75t_R), ...

The flat timing check had been made to fail on an instance that the timer
leaves as an empty box, whose cell reads NULL (commit 9d324c8). That also hit
the die's filler, decap and tap cells, which have no timing view and carry no
signal, and which the check had passed before only because it missed every
NULL. They are now passed over by name (commit c7f2dc8); an unknown module
still fails the check, as its bad-input case shows. The flat timing of the
working build then passed in both revisions, and the release run was started
again from the fixed commit. The layout steps of both attempts gave the same
databases.

Figures
=======

==============  ==========  ==========  ========  ========  =============  ==========
Configuration   Setup (ps)  Hold (ps)   IR drop   Placed    Coverage       Mutants
                                                  cells     lines/branch
==============  ==========  ==========  ========  ========  =============  ==========
bpr_slice       +58.9       +7.2        0.20%     21,135    99.7 / 99.1%   28/30, 18/20
bpr_lease       +25.4       +4.0        0.31%     26,976    98.4 / 96.6%   27/30, 20/20
bpr_top         +125.2      +8.1        2.38%     11,392    99.3 / 98.2%   28/30, 19/20
bpr_slice_b     +58.7       +7.2        0.20%     21,193    99.7 / 99.1%   28/30, 18/20
bpr_top_b       +125.3      +8.0        2.38%     11,392    99.3 / 98.2%   28/30, 19/20
==============  ==========  ==========  ========  ========  =============  ==========

Against release 1.0 the top lost 6.3 ps of hold (+14.4 to +8.1 ps, on the
admission inputs that enter a slice) and gained 14.7 ps of setup; it has
1,115 fewer placed cells, mostly from the lease station's smaller receive
FIFO. The slice keeps its setup within 1.4 ps and the A3 compare keeps
208.9 ps of the 150 ps reserve (the Admission loop record).

Own checks of both revisions (flat timing, targets, SLVT share, four-state
reset, scan shift, channels):

==============================  ==========================================
Check                           Result (both revisions unless named)
==============================  ==========================================
flat timing, func               +27.6 ps setup at SS, +5.8 ps hold at FF
flat timing, shift              +4,002.0 ps setup at SS, +5.8 ps hold at FF
targets                         52.0 to 52.1% at the floorplan, pin sides,
                                keep-outs, chains, routing layers
SLVT share, routed              slice 8.1%, lease 1.8%; top netlist 0.2%
four-state reset                4,860 samples, none unknown
scan shift                      34 of 34 chains traced and shifted; chains
                                24 to 28, 31 and 32 invert
channels                        8.10 to 8.37 um; rims 8.64 and 7.56 um
==============================  ==========================================

The routed DEFs of this run are byte-identical to those of the first attempt
and of the working build from which the integration notes' scripted figures
were taken.

Boundary and stepping B
=======================

The rebuild first moved 177 of the slice's east-edge pins and 226 of the die's
side pins, because the pin placer's assignment follows the netlist and the RTL
had changed. ``make compare-views`` against release 1.0's hand-off views
showed it (a pin rectangle moved along its edge, for example
``cfg_req_addr[0]`` from y = 18.912 to 17.760 um). The flow now takes release
1.0's assignment as a setting of each level (commit 22ac1d5), and the
comparison of the rebuilt views found no structural difference at any level of
either revision:

==================  ========  ===============================================
Level, revision     Boundary  Value changes (slow and fast models)
==================  ========  ===============================================
slice, base         same      area, 735 pin capacitances, 390 arcs (largest
                              entry 210 ps, ``ring_tx_msg[10]``)
lease, base         same      none (LEF and models identical byte for byte)
die, base           same      area, 1,672 pin capacitances, 1,043 arcs
                              (largest entry 334 ps, ``scan_en``)
slice, stepping B   same      as the base's slice
lease, stepping B   same      none
die, stepping B     same      as the base's die
==================  ========  ===============================================

The stepping-B ECO ran again on the new base's routed slice: 76 cells added,
2 moved, 18 removed and 12 resized, 78 of the 300 allowed. The frozen check's
exceptions were listed anew from its report (``signoff/bpr_slice_b.toml``),
since the removed gates have other names in the new netlist.

Continuous integration
======================

``.ci/run`` with an empty HOME on a fresh clone of commit 0c05373, which
differs from c7f2dc8 in records and documents only, passed 26 of 26 steps in
13 minutes 45 seconds. The longest steps were the top's bench, coverage and
mutants (241 s) and the stepping-B slice's (152 s); the ring's unit bench
took 1 s.

Not run
=======

DRC draws beyond each sign-off run's own were not repeated for release 1.1.
