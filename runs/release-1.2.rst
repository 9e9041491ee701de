===========
Release 1.2
===========

Release 1.2 is the clean ``make signoff SIGNOFF_RECORD=1`` run of commit
f155a6a: a fresh clone with an empty build folder, beside the locked limits,
on 8 threads. It built both revisions to GDS, ran the sign-off command on all
ten configurations one at a time, the own checks of both revisions at both
grades, the stacked IR drop at both grades, and the hand-off views with their
port margins and SRAM headroom at both grades:

=========================  ========  ==========================================
Step                       Time (s)  Result
=========================  ========  ==========================================
layout                     360       base partitions, abstracts and top
stepping-b sources         1         patches applied with no fuzz
layout of stepping B       138       ECO on the slice, abstracts, top
sign-off bpr_slice         665       SIGNOFF PASS, 28 checks passed
sign-off bpr_lease         652       SIGNOFF PASS, 28 checks passed
sign-off bpr_top           1005      SIGNOFF PASS, 29 checks passed
sign-off bpr_slice_ghz     719       SIGNOFF OPEN, 24 passed; open: bench,
                                     coverage, mutants, gatesim
sign-off bpr_lease_ghz     785       SIGNOFF OPEN, 24 passed; the same open
sign-off bpr_top_ghz       885       SIGNOFF OPEN, 24 passed; the same and
                                     levels (its partitions are OPEN)
sign-off bpr_slice_b       642       SIGNOFF PASS, 29 checks passed
sign-off bpr_top_b         1127      SIGNOFF PASS, 30 checks passed
sign-off bpr_slice_b_ghz   909       SIGNOFF OPEN, 25 passed; open: bench,
                                     coverage, mutants, gatesim
sign-off bpr_top_b_ghz     988       SIGNOFF OPEN, 25 passed; the same and
                                     levels
own checks, base           154       targets, SLVT, four-state reset, scan
                                     shift through 34 chains, flat timing at
                                     both grades
channels                   4         channel and rim widths
own checks, stepping B     108       the same on the stepping-B slice and die
stacked drop, both grades  3, 4      16.02 and 16.71 mV worst, under 18.9 mV
hand-off views             101       both revisions, constraints of both grades
port margins               28, 32    900 MHz and 1.0 GHz
SRAM headroom              18, 21    900 MHz and 1.0 GHz
=========================  ========  ==========================================

The script printed ``23 passed, 0 failed`` in 9,348 s (2 hours 36 minutes). It counts a sign-off step as passed
when the command exits with 0, which it does for SIGNOFF OPEN; the five
1.0 GHz configurations are OPEN, not signed off.

``record`` reads N/A in these runs, because they wrote their figures into
``runs/signoff.csv`` (``--record``) instead of comparing them.

The release bars, ``signoff run --release``, ran afterwards in the same
checkout and build, one configuration at a time, each with its own output
folder. Each gave SIGNOFF PASS, and each run's record check found its figures
equal to ``runs/signoff.csv`` (excerpt in ``runs/signoff/release_bars.txt``):

===============  =================  ==========
Configuration    Checks passed      Run time
===============  =================  ==========
bpr_slice        29                 663 s
bpr_lease        29                 785 s
bpr_top          30                 908 s
bpr_slice_b      30                 819 s
bpr_top_b        31                 1,097 s
===============  =================  ==========

Earlier attempts
================

Commit 89a07a2 was release 1.2's first release candidate. Its clean ``make
signoff`` passed 23 of 23 steps (8,505 s), with SIGNOFF PASS on the five
900 MHz configurations and SIGNOFF OPEN on the five 1.0 GHz ones for the same
bench case, and ``signoff run --release`` passed afterwards on each 900 MHz
configuration (29, 29, 30, 30 and 31 checks). Its hand-off views differed from
release 1.1's in one structural respect: the lease partition's Liberty
``same_signal`` attribute of ``scan_out[0]``, ``[1]`` and ``[3]``, because
its scan chains, stitched by location after the 1.0 GHz placement, ended on
other flops. Commit 6400328 added a setting that ends each chain on release
1.1's flop, after which ``make compare-views`` read the boundary as the same at
every level of both revisions.

The clean ``make signoff`` of 6400328 passed every sign-off as 89a07a2's had
(lease partition +119.8 ps setup and +5.5 ps hold at 900 MHz), but 21 of 23
steps: the own flat timing check read -3.6 ps of hold at FF in both
revisions, on ``adm_req_valid[0]`` into ``u_slice0``'s admission input stage,
where the top's flow had left +10.2 ps. The lease partition's tree, built
again with the new chains, stood about 10 ps earlier at FF, which moved flat
timing's reference (the mean arrival over every register of the die) away
from the flow's. Commit f155a6a makes the top's flow time the die's admission
and release inputs 15 ps early for hold (section Timing margins after routing
of the Runner-BPR Specification). On the rebuilt top flat timing read +6.1 ps
of hold, and a partial sign-off of ``bpr_top_ghz`` (slack only) passed before
the release run started.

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
bpr_lease         +119.8      +5.5        0.31%     25.48      27,523    98.4 / 96.6%   27/30, 20/20
bpr_top           +129.7      +11.2       2.39%     131.95     11,732    99.3 / 98.2%   28/30, 19/20
bpr_slice_b       +121.2      +10.4       0.43%     23.70      21,373    99.7 / 99.1%   28/30, 18/20
bpr_top_b         +130.1      +11.2       2.39%     131.95     11,732    99.3 / 98.2%   28/30, 19/20
bpr_slice_ghz     +58.2       +10.2       0.48%     24.39      21,313    open           open
bpr_lease_ghz     +46.2       +5.5        0.32%     26.89      27,523    open           open
bpr_top_ghz       +21.7       +11.2       2.39%     136.62     11,732    open           open
bpr_slice_b_ghz   +57.6       +10.4       0.48%     24.39      21,373    open           open
bpr_top_b_ghz     +22.1       +11.2       2.39%     136.61     11,732    open           open
================  ==========  ==========  ========  =========  ========  =============  ============

The die's power counts each partition with its own run's power. The top's
1.0 GHz levels check reads the partitions' 1.0 GHz reports, which are OPEN,
so it is open too.

Own checks (both revisions unless named; ``runs/signoff/checks.txt``):

==============================  ==========================================
Check                           Result
==============================  ==========================================
flat timing, 900 MHz            func +129.1 ps setup at SS (the same in
                                stepping B), +6.1 ps hold at FF; shift
                                +3,996.3 / +6.1 ps
flat timing, 1.0 GHz            func +21.1 ps setup at SS (the same in
                                stepping B), +6.1 ps hold at FF
targets                         52.4% (slice) and 52.2% (lease) at the
                                floorplan, pin sides, keep-outs, chains,
                                routing layers
SLVT share, routed              slice 8.0%, lease 7.2%; top netlist 0.2%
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
lease, base         same      values: area, 849 pin capacitances, 421 arcs
                              (largest 189.1 ps)
die, base           same      values: area, 1,475 pin capacitances, 1,043
                              arcs (largest 303.7 ps)
slice, stepping B   same      as the base's slice (largest 177.2 ps)
lease, stepping B   same      as the base's lease partition
die, stepping B     same      as the base's die
==================  ========  ===============================================

No level of either revision shows a structural difference. The lease
partition's chains end on release 1.1's flops (``scan_chain_tails`` in its
flow settings), so its ``scan_out`` pins keep release 1.1's ``same_signal``
attributes.

The stepping-B ECO ran again on the new base's routed slice: 94 cells added, 2
moved, 34 removed and 9 resized, 96 of the 300 allowed. The two new flops
joined clock leaves 70 and 68 and chain 4 (flops 182 and 215 of 552).

After the release: the flat timing check's reference register
===============================================================

The flat timing check of commit 6400328's build, which f155a6a answered with
the top flow's 15 ps hold offset, was traced after the release. The check was
extended to name the register that the constraints' ``at_mean_arrival`` takes for each
clock's mean arrival, and to give the mean clock arrival over the die's
registers, the top's own and each partition instance's; it was then run on
the routed databases of the three builds (each build's own ``final.v`` and
``final.spef`` of every level), first in the check's old order, with the
constraints read before the parasitics, and then in its new one (commit
d6f0e7b), with the parasitics first. Figures are ``func`` at FF, in ps; the
arrivals are the midpoints of early and late, and the reference's arrival is
its early one, which the admission input's hold path launches from.

===========  ========  ===========  =======  =========  ===========================  ===========================
Build        Die mean  Top's own    Lease    Slice 0    Old order: reference,        New order: reference,
                       registers                        adm_req_valid[0] hold        adm_req_valid[0] hold
===========  ========  ===========  =======  =========  ===========================  ===========================
89a07a2      224.0     222.3        214.6    224.7      a top flop, 204.5; +5.3      a slice flop, 208.8; +9.6
6400328      221.3     220.2        206.1    225.1      the receive register         a top flop, 206.6; +10.3
                                                        file's read clock, 192.7;
                                                        -3.6
f155a6a      221.4     220.7        206.0    225.1      not named in that report,    a top flop, 206.7; +23.9
                                                        192.8; +10.0 (worst          (worst admission input)
                                                        admission input)
===========  ========  ===========  =======  =========  ===========================  ===========================

The lease partition's registers moved 8.5 ps earlier between 89a07a2 and
6400328, but the die's mean only 2.7 ps, and the top's own registers stand
within 2 ps of it in every build, so the reference of flat timing and the
top's registers that the flow refers to did not move apart. What moved was
the register that ``at_mean_arrival`` took: chosen on arrivals without wires, it was
the read clock of the gateway's receive register file
(``u_gateway.u_rx_fifo.u_ram.u_macro/rclk``), which on the routed wires
arrives 13.9 ps before the flop taken once the wires are read. In the new
order the 6400328 build passes the whole check: +6.1 ps of hold at FF (inside
the lease partition), +132.3 ps of setup at SS. Sign-off had passed
``bpr_top`` on that build with +7.6 ps of hold. The f155a6a build, in the new
order, reads +129.8 ps (900 MHz) and +21.8 ps (1.0 GHz) of setup at SS and
+6.1 ps of hold at FF, where the release run read +129.1, +21.1 and +6.1 ps.

The offset is kept in release 1.2, since its layout is signed off with it;
its setup cost on the admission inputs at 1.0 GHz (+25.4 ps in the hand-off
views, against +73.8 ps in 89a07a2) is listed as open in the README. As a
trial, the layout step (``make -j 2 final-bpr_slice final-bpr_lease abstracts
final-bpr_top``, 396 s) ran on a clone of commit ff244b6 with the top's flow
constraints taken back to those of 6400328, in an empty build folder; the
slice's, the lease partition's and the top's routed DEF, and the top's
netlist and SPEF, have the same MD5 sums as those of the 6400328 build. The
trial was not committed; its sign-off was not run, and the 6400328 build's
is the one above.

Not run
=======

``signoff run --release`` was not run on the five 1.0 GHz configurations: with
rows open in the bench's pending list, the release bars cannot pass. DRC draws
beyond each sign-off run's own were not repeated.
