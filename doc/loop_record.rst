=====================
Admission loop record
=====================

The admission loop is the path by which one cell's admit decision reaches the
pool counters in time for the next cell's decision. It closes in one
``clk_core`` cycle, so every restructuring of it is recorded here with the
loop's slack before and after. All figures are setup slack at SS (0.63 V,
100 C) from placed timing after detailed placement, with scan flops, clock
gates, 5% derates, 33 ps of uncertainty and ideal clocks, from ``make
place-bpr_slice`` at ``N_POOLS`` = 20. The loop figure is the worst path
between two registers of the decision unit (``.loop.rpt``), the A3 figure the
worst path into the A3 compare registers (``u_decision.a4_admit_if_*``), and
WNS the worst endpoint of the slice.

Placement moves slack by up to about 40 ps from one RTL change to the next,
so a step is judged by the path that it changes, not only by the slice's WNS.

Summary
=======

================================  =========  ==========  ==========  ==========  ========
Step                              Commit     Loop (ps)   A3 (ps)     WNS (ps)    Height
================================  =========  ==========  ==========  ==========  ========
As first written                  836965a    +41.8       (in loop)   -2.5        87 um
A3 precomputes, A4 selects        7bdb608    +70.4       -99.6       -99.6       87 um
Same RTL, 82 um partition         7bdb608    +62.8       -107.5      -107.5      82 um
Second round, final               77a57ac    +132.5      +108.4      +45.9       82 um
A3 held to the period less 150    da1a477    +93.2       +223.6      +22.6       82 um
================================  =========  ==========  ==========  ==========  ========

As first written
================

A4 selects the pool's registered counters, forms the free space (blocks times
64 less used), shifts it by the queue's threshold shift, compares it with the
occupancy and updates the counter, all in one cycle. The loop ran from the A4
pool register through the select, subtract, shift and compare into the counter
of the selected pool, 994 ps of logic, nearly all of it in SLVT cells::

   Startpoint: u_decision.a4_pool[1]$_SDFF_PP0_
   Endpoint: u_decision.used[174]$_SDFF_PP0_
                               994.4   data arrival time
                              1036.3   data required time
                                41.8   slack (MET)

It met placed timing only because repair had swapped the whole path to SLVT,
and left no room for the stepping-B subtract on that path.

A3 precomputes both outcomes
============================

A2 now loads the selected pool's counters from their next-state values, A3
computes the compare for both outcomes of the admission in A4 (same pool and
same queue, admitted or not), and A4 is a pool-match compare and a 2:1 select.
The loop itself gained 28.6 ps (+41.8 to +70.4 ps), but the slice's WNS fell
to -99.6 ps, because a new path appeared: the ``ring_tx_ready`` input decided
whether a RETURN could start in the same cycle, and a RETURN lowers the limit
that A3 uses in that cycle::

   Startpoint: ring_tx_ready (input port clocked by clk_core)
   Endpoint: u_decision.a4_admit_if_admitted$_SDFF_PP0_
                             -99.6   slack (VIOLATED)

The record pipeline's A4 pick, which the restructuring added, missed by 62 ps.

Second round
============

Three rule changes and six RTL steps, each placed on its own:

==  ====================================================================  ========  ========  ========
#   Change                                                                Loop      A3        WNS
==  ====================================================================  ========  ========  ========
0   start (7bdb608 at 82 um)                                              62.8      -107.5    -107.5
1   tx register loads only when empty, a RECLAIM in the cycle of its      130.1     38.1      -28.9
    pool's RETURN is ignored, slice_id registered
2   RECLAIM and RETURN pool matches registered against the A3 pool        96.6      50.3      met
3   A3 forms the free space with and without the decrease                 63.8      63.8      met
4   drop count carried as base plus a pending drop, forward matches       30.1      30.1      met
    registered in A2
5   A2 merges the A4 operation's result and releases                      101.0     101.0     met
6   A2 also applies the releases after the A3 operation, so A3 only       141.7     239.3     -44.7
    selects; the compare shifts the occupancy instead of the free space
7   slice register read response as a flat AND-OR                         132.5     108.4     +45.9
==  ====================================================================  ========  ========  ========

The first rule change removed the input path: a message accepted in cycle c
leaves the tx register empty in c+1, so no RETURN or REPORT decision depends
on ``ring_tx_ready`` in its own cycle. Shifting the occupancy instead of the
free space gives the same result for every operand (checked exhaustively over
all occupancies, 284 free values and all 16 shifts) and takes the shifter off
the counter path. The path through ``selected_limit``, where stepping B will
insert its subtract and select, had 238.6 ps after step 7.

Stepping-B reserve
==================

Steps 6 and 7 show that synthesis and repair spend whatever slack the A3
compare has, so its reserve is set as a constraint: the A3 compare registers
are held to the period less 150 ps in the functional constraints. With that
bound the A3 compare keeps 223.6 ps of setup slack (73.6 ps against the bound),
the loop 93.2 ps, and the slice meets
timing with +22.6 ps. The loop's worst path now runs from the A4 decision
through the used counter's next state into the A2 pool select of the next
operation::

   Startpoint: u_decision.a4_admit_if_dropped$_SDFF_PP0_
   Endpoint: u_decision.selected_used[3]$_SDFF_PP0_
                               952.0   data arrival time
                                93.2   slack (MET)

After routing and at sign-off
=============================

The slice was then taken through the clock tree and routing (flow of commit
abbc0fc) and through a whole sign-off run, with extracted parasitics,
propagated clocks and 5% derates. The admission loop keeps +36.0 ps of setup
at SS after routing (``final.loop.rpt``, from the A4 pool register into the A2
pool select of the next operation) and +7.5 ps of hold at FF. At sign-off the A3
compare registers have 50.3 ps against their bound, so 200.3 ps of setup slack
at SS, above the 150 ps that stepping B needs; the slice's worst setup slack
there is +36.4 ps and its worst hold slack +3.8 ps at FF.

=================================  ==========  ===========
Figure                             Value       Source
=================================  ==========  ===========
Loop setup slack at SS, routed     +36.0 ps    final.loop.rpt
Loop hold slack at FF, routed      +7.5 ps     final.loop.rpt
A3 compare setup slack at SS       +200.3 ps   sign-off, func SS
Slice worst setup slack at SS      +36.4 ps    sign-off
Slice worst hold slack at FF       +3.8 ps     sign-off
=================================  ==========  ===========

Hold near the loop was fixed at the capture pin of each failing endpoint, with
the slow and fast corners of both modes loaded. No endpoint's setup slack at SS
was below the delay that its hold needed, so none went to the clock tree.

After the timing ECO
====================

Flat timing of the die later asked for more setup margin in the slice (the Flat
timing record in ``runs/``), so the slice now passes an ECO stage on its routed
database that repairs to 50 ps of setup slack. The loop and the A3 reserve gained
from it (flow of commit b2bd730):

=================================  ==========  ==========  ======================
Figure                             Before      After       Source
=================================  ==========  ==========  ======================
Loop setup slack at SS, routed     +36.0 ps    +55.9 ps    final.loop.rpt
Loop hold slack at FF, routed      +7.5 ps     +7.5 ps     final.loop.rpt
A3 compare setup slack at SS       +200.3 ps   +217.1 ps   sign-off, func SS
Slice worst setup slack at SS      +36.4 ps    +60.3 ps    sign-off
Slice worst hold slack at FF       +3.8 ps     +7.4 ps     sign-off
=================================  ==========  ==========  ======================

The A3 figure is the compare registers' 67.1 ps against their bound of the period
less 150 ps.

Stepping B
==========

Stepping B puts its change on the loop's own precompute: while a pool's revoke
is pending, A3 takes the free space with one block less. It does so through the
select that the base already had for a limit decrease decided in A3's own cycle,
now driven by ``a3_decrease | selected_lowered``, so the loop itself and the A3
compare's path are the base's. A first form of the patch decremented the
selected block count ahead of the A3 subtract, which cost 15.7 ps of the A3
compare at synthesis (+87.8 ps against +103.5 ps in the base) and brought every
input of the compare into the layout ECO. The OR gives +117.2 ps at synthesis.

After the ECO on the routed slice (the Stepping-B ECO record in ``runs/``,
build of commit 1d0ec38):

=================================  ==========  ==========  ======================
Figure                             Base        Stepping B  Source
=================================  ==========  ==========  ======================
Loop setup slack at SS, routed     +55.9 ps    +56.1 ps    final.loop.rpt
Loop hold slack at FF, routed      +7.5 ps     +7.5 ps     final.loop.rpt
A3 compare setup slack at SS       +217.1 ps   +218.3 ps   sign-off, func SS
Slice worst setup slack at SS      +60.3 ps    +62.5 ps    sign-off
Slice worst hold slack at FF       +7.4 ps     +7.4 ps     sign-off
=================================  ==========  ==========  ======================

Of the 150 ps reserve that the base kept in A3, stepping B used none: the A3
compare keeps 68.3 ps against its bound of the period less 150 ps.

Release 1.1
===========

Release 1.1 changes the slice's lease agent (a reclaimed pool's RETURN no
longer counts its cells in A3 and A4, review finding S10), which sits beside
the loop but not on it, and rebuilds every level from that RTL in the outline
and pins of release 1.0. The stepping-B ECO then runs again on the new base's
routed slice. Before is the release run of commit 5d45f1b, after the release
run of commit c7f2dc8 (release 1.1):

=================================  ==========  ==========  ==========  ==========
Figure                             Base 1.0    Base 1.1    B 1.0       B 1.1
=================================  ==========  ==========  ==========  ==========
Loop setup slack at SS, routed     +55.9 ps    +52.9 ps    +56.1 ps    +52.8 ps
Loop hold slack at FF, routed      +7.5 ps     +12.7 ps    +7.5 ps     +12.7 ps
A3 compare setup slack at SS       +217.1 ps   +208.9 ps   +218.3 ps   +208.7 ps
A3 compare against its bound       +67.1 ps    +58.9 ps    +68.3 ps    +58.7 ps
Slice worst setup slack at SS      +60.3 ps    +58.9 ps    +62.5 ps    +58.7 ps
Slice worst hold slack at FF       +7.4 ps     +7.2 ps     +7.4 ps     +7.2 ps
=================================  ==========  ==========  ==========  ==========

The loop and A3 figures come from the flow's ``final.loop.rpt`` and from
sign-off (func, SS). The A3 compare is now the slice's worst path, under its
bound of the period less 150 ps, and keeps 58.9 ps against it, so the reserve
for stepping B is intact. Stepping B uses 0.2 ps of it.

The 1.0 GHz grade
=================

Release 1.2 closes the slice at 1.0 GHz with the RTL of release 1.1, and signs
the one layout under both grades. Before any change, release 1.1's routed
slice read +4.6 ps on the pool counters and +50.9 ps on the A3 compare against
its bound of the period less 50 ps in sign-off at 1.0 GHz (the 1.0 GHz grade
record in ``runs/``). Flat timing reads the slice's adder paths up to 46 ps
slower than the flow does and the slice keeps 50 ps for it, so the loop needs
about 105 ps in the flow's routed loop report at 1.0 GHz.

One restructuring step was tried and not landed. A3 preselected both outcomes
of the next decision, so that A4's select was one level shallower. Figures of
the flow at 1.0 GHz (func, SS), on the same floorplan and flow settings:

=================================  ==========  ==========  ======================
Figure                             RTL 1.1     Preselect   Source
=================================  ==========  ==========  ======================
Loop setup slack, placed           +99.5 ps    +101.0 ps   6_detail_place.loop.rpt
A3 compare setup slack, placed     +75.0 ps    +80.0 ps    6_detail_place.loop.rpt
Loop setup slack, routed           +105.6 ps   +96.2 ps    final.loop.rpt
A3 compare setup slack, routed     +65.0 ps    +73.4 ps    final.loop.rpt
=================================  ==========  ==========  ======================

The A3 figures are against the bound of the period less 50 ps. The step gained
on the A3 compare, which had room, and lost 9.4 ps routed on the loop, which is
the path that G4 asks about, so the RTL of release 1.1 stands. With it the
routed loop report gives +105.6 ps on the loop (``selected_used[13]``), which
is the figure that G4 asks for, and +14.2 ps of hold at FF.

Both revisions at both grades, from release 1.2's ``make signoff`` run of
commit f155a6a (one layout; the 900 MHz figures are that layout timed
at 1.111 ns). The slice's layout is the same as in the first candidate of
release 1.2, commit 89a07a2, whose run gave the same figures:

==================================  ==========  ==========  ==========  ==========  ======================
Figure                              Base,       Base,       B,          B,          Source
                                    900 MHz     1.0 GHz     900 MHz     1.0 GHz
==================================  ==========  ==========  ==========  ==========  ======================
Loop setup slack at SS, routed      \-          +105.6 ps   \-          +105.4 ps   final.loop.rpt
Loop hold slack at FF, routed       \-          +14.2 ps    \-          +14.2 ps    final.loop.rpt
Loop setup slack at SS              +224.3 ps   +116.3 ps   +224.1 ps   +116.1 ps   sign-off, func SS
A3 compare setup slack at SS,       +223.7 ps   +115.7 ps   +222.6 ps   +114.6 ps   sign-off, func SS
against the period
A3 compare against its bound        +73.7 ps    +65.7 ps    +222.6 ps   +114.6 ps   sign-off, func SS
Slice worst setup slack at SS       +73.7 ps    +58.2 ps    +121.2 ps   +57.6 ps    sign-off
Slice worst hold slack at FF        +10.2 ps    +10.2 ps    +10.4 ps    +10.4 ps    sign-off
==================================  ==========  ==========  ==========  ==========  ======================

The flow closes at 1.0 GHz only, so its loop report has no 900 MHz figures.
The base's A3 bound is the period less the reserve (961 ps at 900 MHz,
950 ps at 1.0 GHz); the stepping-B configurations time the A3 compare
against the plain period (review finding G3), so both rows give the same
figure for them. The base's row against the period adds the reserve to the
slack against the bound. The base keeps 115.7 ps of setup on the A3 compare
at 1.0 GHz, more than the 50 ps that the grade asks for, and stepping B uses
1.1 ps of it at both grades. The loop figure in sign-off is the worst path
into a pool counter (``selected_used`` or ``used``) from the decision unit.

Release 1.3
===========

Release 1.3 keeps the RTL and the slice's placement and clock tree, and
completes the via stacks of the slice's power grid on the rails under its M4
straps. That changed the slice's routing, and the repair on extracted wires
after routing resized 2,774 cells and added 182 buffers (121 resized in
release 1.2). Both revisions at both grades, from the release run of commit
0039830:

==================================  ==========  ==========  ==========  ==========  ======================
Figure                              Base,       Base,       B,          B,          Source
                                    900 MHz     1.0 GHz     900 MHz     1.0 GHz
==================================  ==========  ==========  ==========  ==========  ======================
Loop setup slack at SS, routed      \-          +121.6 ps   \-          +109.0 ps   final.loop.rpt
Loop hold slack at FF, routed       \-          +14.6 ps    \-          +14.7 ps    final.loop.rpt
Loop setup slack at SS              +236.6 ps   +128.6 ps   +229.9 ps   +121.9 ps   sign-off, func SS
A3 compare setup slack at SS,       +219.6 ps   +111.6 ps   +219.6 ps   +111.6 ps   sign-off, func SS
against the period
A3 compare against its bound        +69.6 ps    +61.6 ps    +219.6 ps   +111.6 ps   sign-off, func SS
Slice worst setup slack at SS       +69.6 ps    +55.3 ps    +118.5 ps   +54.9 ps    sign-off
Slice worst hold slack at FF        +10.5 ps    +10.5 ps    +10.4 ps    +10.4 ps    sign-off
==================================  ==========  ==========  ==========  ==========  ======================

The flow's routed loop report gives +121.6 ps, more than the about 105 ps
that the grade asks for (G4). The base keeps 111.6 ps of setup on the A3
compare at 1.0 GHz, more than the 50 ps that the grade asks for, and stepping
B, whose ECO adds 233 cells and moves 6 on this base (239 of 300), leaves the
A3 compare where the base has it at both grades. The stepping-B flow's own
A3 report gives +102.8 ps.

Release 1.4
===========

Release 1.4 changes the register port and the lease engine, and keeps the
slice's RTL and flow. In the release run of commit 96b6635 the slice's figures
that this record follows are those of release 1.3: the flow's routed loop
report gives +121.6 ps of setup and +14.6 ps of hold in the base and
+109.0 ps and +14.7 ps in stepping B, and sign-off gives the A3 compare
+69.6 ps and +61.6 ps against its bound at 900 MHz and 1.0 GHz in the base,
and +219.6 ps and +111.6 ps against the period in stepping B. The slice's
worst slacks are +69.6 and +55.3 ps of setup and +10.5 ps of hold in the base,
and +118.5 and +54.9 ps and +10.4 ps in stepping B.
