===========
Release 1.3
===========

Release 1.3 is the clean ``make signoff SIGNOFF_RECORD=1`` run of commit
0039830: a fresh clone with an empty build folder, beside the locked limits,
on 8 threads. It built both revisions to GDS, ran the sign-off command on all
ten configurations one at a time, the own checks of both revisions at both
grades, the stacked IR drop at both grades, and the hand-off views with their
port margins and SRAM headroom at both grades:

=========================  ========  ==========================================
Step                       Time (s)  Result
=========================  ========  ==========================================
layout                     415       base partitions, abstracts and top
stepping-b sources         0         patches applied with no fuzz
layout of stepping B       140       ECO on the slice, abstracts, top
sign-off bpr_slice         689       SIGNOFF PASS, 28 checks passed
sign-off bpr_lease         645       SIGNOFF PASS, 28 checks passed
sign-off bpr_top           825       SIGNOFF PASS, 29 checks passed
sign-off bpr_slice_ghz     538       SIGNOFF PASS, 28 checks passed
sign-off bpr_lease_ghz     642       SIGNOFF PASS, 28 checks passed
sign-off bpr_top_ghz       965       SIGNOFF PASS, 29 checks passed
sign-off bpr_slice_b       661       SIGNOFF PASS, 29 checks passed
sign-off bpr_top_b         961       SIGNOFF PASS, 30 checks passed
sign-off bpr_slice_b_ghz   733       SIGNOFF PASS, 29 checks passed
sign-off bpr_top_b_ghz     980       SIGNOFF PASS, 30 checks passed
own checks, base           155       targets, SLVT, four-state reset, scan
                                     shift through 34 chains, flat timing at
                                     both grades
channels                   5         channel and rim widths
own checks, stepping B     107       the same on the stepping-B slice and die
stacked drop, both grades  4, 3      14.92 and 15.49 mV worst, under 18.9 mV
hand-off views             80        both revisions, constraints of both grades
port margins               22, 26    900 MHz and 1.0 GHz
SRAM headroom              13, 17    900 MHz and 1.0 GHz
=========================  ========  ==========================================

The script printed ``23 passed, 0 failed`` in 2 hours 24 minutes. Every
configuration gave SIGNOFF PASS, the five 1.0 GHz ones included, and
``record`` read N/A because the runs wrote their figures into
``runs/signoff.csv``. The excerpts are in ``runs/signoff/``. ``make
compare-views`` against release 1.1's hand-off, run afterwards on the same
build, found no structural difference at any level of either revision
(``runs/handoff-1.3/compare_views.txt``).

What changed
============

Three commits change what is built, each for a finding of the review of
release 1.2:

* 14e415b takes the 15 ps hold offset on the die's admission and release
  inputs out of the top's flow constraints (H2, record "The top flow's hold
  offset").
* 5f88c21 completes the via stacks of the slice's grid on the rails under the
  M4 straps, and 752b808 lists the frozen check's exceptions anew from the
  stepping-B ECO on that slice (H3, record "Static IR drop of the slice").
* 633edc6 makes the bench's lease case wait for events, and 2c86e62 empties
  the bench's pending list (H1, record "The lease case and the core period").

Figures
=======

=========================  ==========  ==========  ==========  ==========
Figure                     Release 1.2             Release 1.3
-------------------------  ----------------------  ----------------------
                           900 MHz     1.0 GHz     900 MHz     1.0 GHz
=========================  ==========  ==========  ==========  ==========
slice setup / hold (ps)    +73.7 /     +58.2 /     +69.6 /     +55.3 /
                           +10.2       +10.2       +10.5       +10.5
lease setup / hold (ps)    +119.8 /    +46.2 /     +119.8 /    +46.2 /
                           +5.5        +5.5        +5.5        +5.5
top setup / hold (ps)      +129.7 /    +21.7 /     +144.3 /    +36.3 /
                           +11.2       +11.2       +8.6        +8.6
flat timing setup / hold   +129.1 /    +21.1 /     +141.2 /    +33.2 /
(ps)                       +6.1        +6.1        +6.1        +6.1
slice static drop          0.43%       0.48%       0.21%       0.24%
stacked drop, worst        16.02 mV    16.71 mV    14.92 mV    15.49 mV
die's admission input      +133.3 /    +25.4 /     +148.7 /    +40.7 /
setup / hold (ps)          +25.3       +25.3       +11.1       +11.1
bench, coverage, mutants   pass        open        pass        pass
=========================  ==========  ==========  ==========  ==========

Release 1.2's flat timing figures are the release run's, whose check read
its constraints before the parasitics. The top's setup rose by 14.6 ps at
both grades, on the admission inputs that no longer carry hold buffers, and
its hold fell from +11.2 to +8.6 ps (the limit is the 10 ps uncertainty,
which the slack already includes).

The bench's lease run at 1.111 ns ends 18 core cycles later than before,
because its wait now ends at the second pool's RECLAIM. The signed-off bench
figures of the 900 MHz configurations, which come from the other runs, did
not move: ``runs/signoff.csv`` of this run and of release 1.2 give the same
``bench_*`` figures for every 900 MHz configuration.

Coverage and mutants at the 1.0 GHz grade are measured for the first time.
The draws are those of the 900 MHz configurations, and the survivors are the
same except in the base slice: mutant 23 (bit 5 of the limit in the admitted
outcome's lowered free space) survives at 0.996 ns and is killed at 900 MHz,
and mutant 99 was proved equivalent at 0.996 ns. It is listed in the
specification. Lines and branches are 99.7% and 99.1% in the slice, 98.4%
and 96.6% in the lease partition and 99.3% and 98.2% in the die at both
grades; mutants are 27 of 30 (18 of 20 in control logic) in the slice at
1.0 GHz and 28 of 30 (17 of 20) at 900 MHz.

What the grid change cost
=========================

The slice's placement and clock tree are release 1.2's, but its routing moved
with the new vias, and the repair on extracted wires after routing met 139
endpoints under its 50 ps target where release 1.2 met 53. It resized 2,774
cells, 2,147 of them to a faster Vt, and added 182 buffers (121 cells resized
in release 1.2). The routed slice is 17.0% SLVT against 8.0% before, under
the limit of 25%, and its leakage at sign-off's typical corner is 0.70 mW.
The stepping-B ECO on this base adds 233 cells and moves 6 (239 of 300,
against 96 before), because the netlist update proves fewer of the changed
base's nets equal. Why the new vias cost that much repair was not analysed
further.

Release bars
============

``signoff run --release`` ran afterwards in the same checkout and build, one
configuration at a time, each with its own output folder, the 1.0 GHz ones
first. Each that ran gave SIGNOFF PASS, and each run's record check found its
figures equal to ``runs/signoff.csv`` (excerpt in
``runs/signoff/release_bars_1.3.txt``):

================  =================  ==========
Configuration     Checks passed      Run time
================  =================  ==========
bpr_slice_ghz     29                 739 s
bpr_lease_ghz     29                 630 s
bpr_slice_b_ghz   30                 764 s
bpr_top_ghz       30                 981 s
bpr_top_b_ghz     31                 1,121 s
================  =================  ==========

The bars of ``bpr_slice``, ``bpr_lease``, ``bpr_top``, ``bpr_slice_b`` and
``bpr_top_b`` did not fit into the session that made the release run, and were
not run. They must run on this commit's build, with this ``runs/signoff.csv``,
before the release is complete.

Not run
=======

The release bars of the configurations that the table above does not list
were not run in this session. The top's and lease partition's grids were not
changed, although the lease partition's M4 straps leave the same rails fed
from M3 alone.
