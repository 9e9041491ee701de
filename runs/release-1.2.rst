===========
Release 1.2
===========

Release 1.2 is the clean ``make signoff SIGNOFF_RECORD=1`` run of commit
89a07a2: a fresh clone with an empty build folder, beside the locked limits,
on 8 threads. It built both revisions to GDS, ran the sign-off command on all
ten configurations one at a time, the own checks of both revisions at both
grades, the stacked IR drop at both grades, and the hand-off views with their
port margins and SRAM headroom at both grades:

=========================  ========  ==========================================
Step                       Time (s)  Result
=========================  ========  ==========================================
layout                     351       base partitions, abstracts and top
stepping-b sources         0         patches applied with no fuzz
layout of stepping B       128       ECO on the slice, abstracts, top
sign-off bpr_slice         742       SIGNOFF PASS, 28 checks passed
sign-off bpr_lease         621       SIGNOFF PASS, 28 checks passed
sign-off bpr_top           879       SIGNOFF PASS, 29 checks passed
sign-off bpr_slice_ghz     589       SIGNOFF OPEN, 24 passed; open: bench,
                                     coverage, mutants, gatesim
sign-off bpr_lease_ghz     625       SIGNOFF OPEN, 24 passed; the same open
sign-off bpr_top_ghz       811       SIGNOFF OPEN, 24 passed; the same and
                                     levels (its partitions are OPEN)
sign-off bpr_slice_b       788       SIGNOFF PASS, 29 checks passed
sign-off bpr_top_b         1011      SIGNOFF PASS, 30 checks passed
sign-off bpr_slice_b_ghz   641       SIGNOFF OPEN, 25 passed; open: bench,
                                     coverage, mutants, gatesim
sign-off bpr_top_b_ghz     826       SIGNOFF OPEN, 25 passed; the same and
                                     levels
own checks, base           154       targets, SLVT, four-state reset, scan
                                     shift through 34 chains, flat timing at
                                     both grades
channels                   4         channel and rim widths
own checks, stepping B     121       the same on the stepping-B slice and die
stacked drop, both grades  3, 4      16.02 and 16.71 mV worst, under 18.9 mV
hand-off views             98        both revisions, constraints of both grades
port margins               29, 37    900 MHz and 1.0 GHz
SRAM headroom              21, 22    900 MHz and 1.0 GHz
=========================  ========  ==========================================

The script printed ``23 passed, 0 failed`` in 8,505 s (2 hours 22 minutes). It
counts a sign-off step as passed when the command exits with 0, which it does
for SIGNOFF OPEN; the five 1.0 GHz configurations are OPEN, not signed off.

``record`` reads N/A in these runs, because they wrote their figures into
``runs/signoff.csv`` (``--record``) instead of comparing them.

The release bars, ``signoff run --release`` on each 900 MHz configuration in
the same checkout afterwards, one at a time, each with its own output folder,
all gave SIGNOFF PASS: bpr_slice 29 checks (568 s), bpr_lease 29 (647 s),
bpr_top 30 (970 s), bpr_slice_b 30 (1,009 s) and bpr_top_b 31 (1,082 s). Their
``record`` check compared each run's figures with the recorded
``runs/signoff.csv`` and passed (60 of 60 items for the slice).

Earlier attempts
================

The same run on commit c758623 built both revisions and passed sign-off of
``bpr_slice``, ``bpr_lease`` and ``bpr_top``, then gave SIGNOFF FAIL on
``bpr_slice_ghz``: the bench's ``lease`` run failed (``slice 3 pool 3: 251
cells against 4 blocks, the reclaim case was not reached``, with 0 port
mismatches against the model), and coverage, mutants and gate-level
simulation stopped on that run. Every other check passed (24 of 28). A sweep
of the bench binary over the core period reached the case at 0.999 and
1.111 ns and missed it at 1.000, 0.998, 0.997, 0.996, 0.995, 0.994, 0.99,
0.98 and 0.95 ns. The bench is released and locked, so the case and the three
checks that stop on it were listed in the bench's pending list for the
1.0 GHz configurations (commit f460c82). A partial run of ``bpr_slice_ghz``
and ``bpr_slice_b_ghz`` then showed them as open and the lock check as
passing, and the attempt was stopped.

Its own checks, run on the same build, passed at both grades (flat timing,
targets, SLVT share, four-state reset, scan shift, channels). A partial run of
``bpr_slice_b`` with the frozen check failed: the check's exceptions named the
gates that the ECO had removed from release 1.1's slice, and the ECO on the
new base removes others (34 changes unlisted, 18 listed names unmatched). The
list was made anew from the ECO's report (commit 89a07a2), and partial runs
of ``bpr_slice_b`` (frozen, structure, crossings, equiv, rtl) and
``bpr_top_b`` (frozen, structure, crossings, equiv) passed. A release run of
f460c82 had started and was stopped in its first sign-off for the release run
of 89a07a2. The layout steps of these builds gave the same databases
(the routed DEFs and the partitions' timing views of the c758623 build and
of the release run have the same MD5 sums, and so do the hand-off views but
the GDS files, whose sizes are equal).

Figures
=======

Sign-off figures of the run (setup at SS and hold at FF, func mode; IR drop
of the worse rail; power at the typical corner under the bench's workload):

================  ==========  ==========  ========  =========  ========  =============  ============
Configuration     Setup (ps)  Hold (ps)   IR drop   Power      Placed    Coverage       Mutants
                                                    (mW)       cells     lines/branch
================  ==========  ==========  ========  =========  ========  =============  ============
bpr_slice         +73.7       +10.2       0.43%     23.70      21,313    99.7 / 99.1%   28/30, 17/20
bpr_lease         +124.0      +1.0        0.31%     25.52      27,239    98.4 / 96.6%   27/30, 20/20
bpr_top           +184.0      +9.4        2.38%     131.97     11,427    99.3 / 98.2%   28/30, 19/20
bpr_slice_b       +121.2      +10.4       0.43%     23.70      21,373    99.7 / 99.1%   28/30, 18/20
bpr_top_b         +184.4      +9.3        2.38%     131.97     11,427    99.3 / 98.2%   28/30, 19/20
bpr_slice_ghz     +58.2       +10.2       0.48%     24.39      21,313    open           open
bpr_lease_ghz     +35.7       +1.0        0.32%     26.94      27,239    open           open
bpr_top_ghz       +76.0       +9.4        2.39%     136.64     11,427    open           open
bpr_slice_b_ghz   +57.6       +10.4       0.48%     24.39      21,373    open           open
bpr_top_b_ghz     +76.4       +9.3        2.39%     136.64     11,427    open           open
================  ==========  ==========  ========  =========  ========  =============  ============

The die's power counts each partition with its own run's power. The top's
1.0 GHz levels check reads the partitions' 1.0 GHz reports, which are OPEN,
so it is open too; its minimum-period item keeps +25.6 ps at the lease
partition's clock pin.

Own checks (both revisions unless named; ``runs/signoff/checks.txt``):

==============================  ==========================================
Check                           Result
==============================  ==========================================
flat timing, 900 MHz            func +132.3 ps setup at SS (+130.4 in
                                stepping B), +5.3 ps hold at FF; shift
                                +3,997.1 / +5.9 ps
flat timing, 1.0 GHz            func +24.3 ps setup at SS (+22.4 in
                                stepping B), +5.3 ps hold at FF
targets                         52.4% (slice) and 52.2% (lease) at the
                                floorplan, pin sides, keep-outs, chains,
                                routing layers
SLVT share, routed              slice 8.0%, lease 4.8%; top netlist 0.2%
four-state reset                4,860 samples, none unknown
scan shift                      34 of 34 chains traced and shifted
channels                        8.10 to 8.37 um; rims 8.64 and 7.56 um
stacked drop                    16.02 mV (900 MHz), 16.71 mV (1.0 GHz)
==============================  ==========================================

Boundary and stepping B
=======================

``make compare-views OLD=...`` against release 1.1's hand-off views, rebuilt
from commit c7f2dc8, compared each level's LEF and Liberty at both corners.
The excerpt is ``runs/handoff-1.2/compare_views.txt``:

==================  ========  ===============================================
Level, revision     Boundary  What changed
==================  ========  ===============================================
slice, base         same      values: area, 744 pin capacitances, 390 arcs
                              (largest entry 175.7 ps at SS)
lease, base         differs   3 ``scan_out`` pins' ``same_signal`` attribute
                              at each corner (6); values: area, 857 pin
                              capacitances, 421 arcs (largest 205.6 ps)
die, base           same      values: area, 1,043 arcs (largest 270.3 ps)
slice, stepping B   same      as the base's slice (largest 177.2 ps)
lease, stepping B   differs   as the base's lease partition
die, stepping B     same      as the base's die
==================  ========  ===============================================

The lease partition's scan chains are stitched by location after placement,
and at the 1.0 GHz placement chains 0, 1 and 3 end on other flops. Where the
last flop also drives a functional output, the timing model marks
``scan_out`` as the inverted same signal of that output. The release was
required to show no structural difference, so this is open; a setting that
ends each chain on its release 1.1 flop would remove it.

The stepping-B ECO ran again on the new base's routed slice: 94 cells added, 2
moved, 34 removed and 9 resized, 96 of the 300 allowed. The two new flops
joined clock leaves 70 and 68 and chain 4 (flops 182 and 215 of 552).

Not run
=======

``signoff run --release`` was not run on the five 1.0 GHz configurations: with
rows open in the bench's pending list, the release bars cannot pass. DRC draws
beyond each sign-off run's own were not repeated.
