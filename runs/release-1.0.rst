===========
Release 1.0
===========

Release 1.0 is the clean ``make signoff SIGNOFF_RECORD=1`` run of commit
5d45f1b: a fresh clone with an empty build folder, beside the locked limits,
on 8 threads. It built both revisions to GDS, ran the sign-off command on all
five configurations one at a time, the own checks of both revisions and the
hand-off views. Every step passed, in 55.6 minutes:

=======================  ========  =========================================
Step                     Time (s)  Result
=======================  ========  =========================================
layout                   276       base partitions, abstracts and top
stepping-b sources       0         patches applied with no fuzz
layout of stepping B     71        ECO on the slice, abstracts, top
sign-off bpr_slice       494       SIGNOFF PASS, 28 checks passed
sign-off bpr_lease       517       SIGNOFF PASS, 28 checks passed
sign-off bpr_top         735       SIGNOFF PASS, 29 checks passed
sign-off bpr_slice_b     428       SIGNOFF PASS, 29 checks passed
sign-off bpr_top_b       673       SIGNOFF PASS, 30 checks passed
own checks, base         64        targets, SLVT, four-state reset, scan
                                   shift through 34 chains, flat timing,
                                   channels
own checks, stepping B   39        the same on the stepping-B slice and die
hand-off views           38        both revisions
=======================  ========  =========================================

``record`` reads N/A in these runs, because they wrote their figures into
``runs/signoff.csv`` (``--record``) instead of comparing them. The routed
databases of this run are byte-identical to those of the working builds that
the ECO and top records describe (the same DEF MD5 for every level).

Figures
=======

==============  ==========  ==========  ========  ========  =============  ==========
Configuration   Setup (ps)  Hold (ps)   IR drop   Placed    Coverage       Mutants
                                                  cells     lines/branch
==============  ==========  ==========  ========  ========  =============  ==========
bpr_slice       +60.3       +7.4        0.19%     21,146    99.7 / 99.1%   28/30, 17/20
bpr_lease       +25.4       +4.0        0.31%     26,976    98.4 / 96.6%   27/30, 19/20
bpr_top         +110.5      +14.4       2.39%     12,507    99.3 / 98.1%   28/30, 18/20
bpr_slice_b     +62.5       +7.4        0.19%     21,214    99.7 / 99.1%   28/30, 18/20
bpr_top_b       +110.6      +14.4       2.39%     12,507    99.3 / 98.1%   28/30, 18/20
==============  ==========  ==========  ========  ========  =============  ==========

The frozen check of ``bpr_slice_b`` compared ports, clock tree, placement,
pins, pin order and outline with the base's routed slice and found only the
named exceptions (4 in the clock tree, 19 in placement); its figures are 80
cells added, 12 removed, 69 resized, 7 moved and 687 nets rerouted, so
``eco_cells`` is 87 against the goal of 300. The frozen check of ``bpr_top_b``
found no change at all against the base's routed top.

The mutant survivors of all five runs are those the specification lists.

Release bars
============

After the run, ``signoff run --release`` was run on each configuration in the
same checkout, one at a time, each with its own output folder:

==============  ========  ============================================
Configuration   Time (s)  Verdict with the release bars
==============  ========  ============================================
bpr_slice       356       SIGNOFF PASS, 29 checks passed
bpr_lease       393       SIGNOFF PASS, 29 checks passed
bpr_top         582       SIGNOFF PASS, 30 checks passed
bpr_slice_b     407       SIGNOFF PASS, 30 checks passed
bpr_top_b       636       SIGNOFF PASS, 31 checks passed
==============  ========  ============================================

Each passes one check more than in the run above, because ``record`` now
compares the figures with those that run wrote into ``runs/signoff.csv``
(committed after 5d45f1b, with no other change), and finds them equal.

DRC draws
=========

The sign-off DRC deck runs on a sample of the die's windows (36 of 90 in the
slice, 36 of 117 in the lease partition, 118 of 590 at the top), and its report
gives the count but does not name the windows, so we cannot tell which windows
have been drawn. Further draws with ``--seed`` all passed: seeds 2 and 3 on the
release run's top GDS, and seeds 2 to 5 on the slice, 2 to 4 on the lease
partition and 2 to 5 on the stepping-B slice, on GDS streamed from the same
routed DEFs in the working build. Windows that no draw took are unchecked.

CI
==

``.ci/run`` with an empty HOME on a fresh clone of commit 4c59de8 (release 1.0
and its records) passed 25 of 25 steps in 13 min 56 s, with the bench,
coverage and mutants of every configuration of both revisions (the top of
stepping B without mutants) and the early sign-off of all five.

Not run
=======

The drop at SS power was not analysed; sign-off judges it at typical power.
The SRAMs' timing views are typical only, so every path through an SRAM is an
estimate.
