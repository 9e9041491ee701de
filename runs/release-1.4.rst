===========
Release 1.4
===========

Release 1.4 is the clean ``make signoff SIGNOFF_RECORD=1`` run of commit
96b6635: a fresh clone with an empty build folder, beside the locked limits,
on 8 threads. It built both revisions to GDS, ran the sign-off command on all
ten configurations one at a time, the own checks of both revisions at both
grades, the stacked IR drop at both grades, and the hand-off views with their
port margins and SRAM headroom at both grades:

=========================  ========  ==========================================
Step                       Time (s)  Result
=========================  ========  ==========================================
layout                     181       base partitions, abstracts and top
stepping-b sources         0         patches applied with no fuzz
layout of stepping B       61        ECO on the slice, abstracts, top
sign-off bpr_slice         381       SIGNOFF PASS, 28 checks passed
sign-off bpr_lease         441       SIGNOFF PASS, 28 checks passed
sign-off bpr_top           603       SIGNOFF PASS, 29 checks passed
sign-off bpr_slice_ghz     371       SIGNOFF PASS, 28 checks passed
sign-off bpr_lease_ghz     412       SIGNOFF PASS, 28 checks passed
sign-off bpr_top_ghz       551       SIGNOFF PASS, 29 checks passed
sign-off bpr_slice_b       383       SIGNOFF PASS, 29 checks passed
sign-off bpr_top_b         588       SIGNOFF PASS, 30 checks passed
sign-off bpr_slice_b_ghz   416       SIGNOFF PASS, 29 checks passed
sign-off bpr_top_b_ghz     595       SIGNOFF PASS, 30 checks passed
own checks, base           92        targets, SLVT, four-state reset, scan
                                     shift through 34 chains, flat timing at
                                     both grades
channels                   2         channel and rim widths
own checks, stepping B     75        the same on the stepping-B slice and die
stacked drop, both grades  2, 4      14.92 and 15.49 mV worst, under 18.9 mV
hand-off views             53        both revisions, constraints of both grades
port margins               14, 20    900 MHz and 1.0 GHz
SRAM headroom              11, 16    900 MHz and 1.0 GHz
=========================  ========  ==========================================

The script printed ``23 passed, 0 failed`` in 88 minutes. Every
configuration gave SIGNOFF PASS, and ``record`` read N/A because the runs
wrote their figures into ``runs/signoff.csv``. The excerpts are in
``runs/signoff/``, written by ``scripts/signoff_excerpts.py`` from the run's
logs. ``make compare-views`` against release 1.1's hand-off, built again from
commit c7f2dc8 and run afterwards on the same build, found no structural
difference at any level of either revision
(``runs/handoff-1.4/compare_views.txt``).

What changed
============

* 147bae5 keeps the register port's done flag, its data and the request's
  synchronizer through a core reset, and dddff26 and 5696ff3 let a revoke be
  reclaimed under every TIMEOUT below 65,536 (record "The register port across
  a core reset, and the reclaim scan"). 96b6635 adds the bench checks, which
  fail on release 1.3's RTL.
* ed39069 makes the lease flow's ECO stage repair the routed partition to
  25 ps of setup slack. The layout of 96b6635 meets it after routing, so the
  stage leaves the database as it is.
* 8745660 copies the locked limits, whose admission-rate goal of the 900 MHz
  slice and top is now 99.83%.

Every ECO stage of the flow is used by this layout, so no ECO script was
retired.

Figures
=======

=========================  ==========  ==========  ==========  ==========
Figure                     Release 1.3             Release 1.4
-------------------------  ----------------------  ----------------------
                           900 MHz     1.0 GHz     900 MHz     1.0 GHz
=========================  ==========  ==========  ==========  ==========
slice setup / hold (ps)    +69.6 /     +55.3 /     +69.6 /     +55.3 /
                           +10.5       +10.5       +10.5       +10.5
lease setup / hold (ps)    +119.8 /    +46.2 /     +113.5 /    +37.3 /
                           +5.5        +5.5        +5.3        +5.3
top setup / hold (ps)      +144.3 /    +36.3 /     +164.7 /    +56.7 /
                           +8.6        +8.6        +10.2       +10.2
flat timing setup / hold   +141.2 /    +33.2 /     +145.9 /    +37.9 /
(ps)                       +6.1        +6.1        +6.0        +6.0
lease static drop          0.31%       0.32%       0.31%       0.32%
top static drop            2.38%       2.38%       2.39%       2.39%
stacked drop, worst        14.92 mV    15.49 mV    14.92 mV    15.49 mV
die's admission input      +148.7 /    +40.7 /     +171.2 /    +63.2 /
setup / hold (ps)          +11.1       +11.1       +11.4       +11.4
lease placed cells         27,523                  27,773
lease synthesized cells    24,824                  25,191
lease at the floorplan     52.2%                   52.9%
admission rate (workload)  99.98%      100%        99.98%      100%
=========================  ==========  ==========  ==========  ==========

The slice is unchanged: its figures, its loop report and its A3 compare are
those of release 1.3. The lease partition's 1.0 GHz worst path is the estimate
bank's read data into the engine's partial sum (+37.3 ps at sign-off). The
recorded bench figures of every configuration are those of release 1.3,
except ``bench_hold_resume_cycles`` (611 to 70 at 900 MHz, 486 to 606 at
1.0 GHz), since ``revoke_hold`` now ends its hold on the RECLAIMs at TIMEOUT
65,535 and not on a lowered TIMEOUT, which moves the end of the hold against
the REPORTs of the waiting pools.

Mutants
=======

The draws of the lease partition and the top changed with the RTL. The bench
catches 27 of 30 in the lease partition (19 of 20 in control logic) and 27 of
30 at the top (20 of 20). Four survivors in the lease partition and one at
the top are in the new revoke phase or the start time's bypass: a phase bit of
one pair stuck (pairs 60 and 77 in the lease draw, pair 17 in the top's), bit
15 of pair 6's start inverted in the phase's advance, and a bit of the start
time's bypass in the cycle after a decision. The bench holds only pools 14
and 15 of slices 0 to 2 past 32,768 cycles, so the phase of any other pair
shows at no port; no test was added for them, and the specification lists
them. The slice's draws and survivors are those of release 1.3.

Release bars
============

``signoff run --release`` ran afterwards in the same checkout and build, one
configuration at a time, each with its own output folder. Every one gave
SIGNOFF PASS, and each run's record check found its figures equal to
``runs/signoff.csv`` (excerpt in ``runs/signoff/release_bars_1.4.txt``, written
by ``scripts/signoff_excerpts.py``):

================  =================  ==========
Configuration     Checks passed      Run time
================  =================  ==========
bpr_slice         29                 356 s
bpr_lease         29                 428 s
bpr_top           30                 558 s
bpr_slice_b       30                 456 s
bpr_top_b         31                 610 s
bpr_slice_ghz     29                 394 s
bpr_lease_ghz     29                 399 s
bpr_top_ghz       30                 563 s
bpr_slice_b_ghz   30                 437 s
bpr_top_b_ghz     31                 626 s
================  =================  ==========

Not run
=======

The release bars of release 1.3's five 900 MHz configurations were never run
on its build; release 1.4 replaces it. The phase rule was also checked against
the true age in a short model outside the repository, for revokes at every
97th cycle over 70,000 cycles and at the passes, with ten TIMEOUTs and every
cycle up to 250,000 cycles; that model is not kept, and in the bench the
third phase is reached by no run.
