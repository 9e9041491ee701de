=====================
The 1.0 GHz grade
=====================

This record takes release 1.1 to a second grade at 1.0 GHz (``clk_core`` at
1.000 ns, 30 ps setup and 10 ps hold uncertainty) at the same corner, in the
boundary of release 1.1. It gives the failing paths of release 1.1's layout at
1.0 GHz by class, what was done at each class's cause, and the same classes
in the layout of release 1.2. The grade's budgets and bounds are in section
"The 1.0 GHz grade" of the Runner-BPR Specification.

Release 1.1 at 1.0 GHz
======================

Release 1.1's routed databases (a rebuild of commit c7f2dc8, whose DEFs are
those of the release) were signed off under the 1.0 GHz configurations, with
the checks ``slack``, ``clocks``, ``electrical``, ``power`` and ``ir`` only,
and without changing a cell. Setup at SS, func mode, worst slack and failing
endpoints:

=================  ==========  ===============  =========  ==========
Configuration      Setup (ps)  Endpoints        TNS (ns)   Hold (ps)
                               failing / all
=================  ==========  ===============  =========  ==========
bpr_slice_ghz      -41.0       197 / 6,987      -3.13      +7.2
bpr_lease_ghz      -82.6       370 / 11,838     -12.93     +4.0
bpr_top_ghz        +17.2       0                0          +8.1
bpr_slice_b_ghz    -41.7       (not counted)    \-         (not read)
bpr_top_b_ghz      +17.3       0                0          (not read)
=================  ==========  ===============  =========  ==========

The top's own paths met; its level check read the lease partition's timing
model at a minimum period of 1.0945 ns (-94.5 ps against 1.000 ns), which is
the lease partition's own failure seen through its view. Shift mode met at
every level (its clocks stay at 10 ns). The stepping-B runs' power and IR
checks stopped on a wrong bench name in their first configuration, which was
corrected before release 1.2; their timing was read.

Flat timing of release 1.1 across the die at 1.0 GHz (``make
check-flat-timing-ghz`` on the same rebuild, with the 1.0 GHz mode files of
the die): func at SS -80.4 ps of setup (TNS -40.5 ns), worst on the lease
partition's estimate bank read into the engine (``u_lease/u_estimate.g_bank[2]``
to ``u_lease/u_engine.held_count[32]``), the partition's own class 1 below.
The worst path across a partition boundary kept +7.0 ps (``adm_req_data[122]``
into ``u_slice3/u_admit_input.a1_bank[0]``, the admission input stage). Func
at FF had +244.9 ps of setup; hold was +22.5 ps at SS and +5.8 ps at FF, as
at 900 MHz; shift met (+4,002.0 ps setup at SS).

Failing endpoints by class (sign-off timer, func, SS; a class's count is its
endpoints, its slack the worst of them):

==  ===============================================  =========  =========  ===========================================
#   Class                                            Endpoints  Worst      Cause read in the paths
                                                                (ps)
==  ===============================================  =========  =========  ===========================================
1   lease: estimate bank read to the engine          85         -82.6      SRAM clock-to-output (239.8 ps) and a
    (``u_engine.partial_q``)                                               five-operand sum in one cycle
2   lease: engine to engine                          195        -61.1      the engine's pass over the pools, mapped
                                                                           for 1.111 ns
3   lease: estimate bank read to the table and to    2 + 2 + 3  -64.0      SRAM read as in class 1
    registers
4   lease: estimate read to the table SRAM's pins    52         -39.9      SRAM read, then the table's write data:
                                                                           an SRAM input pin path
5   lease: report unit (``u_report``)                13         -50.1      logic mapped for 1.111 ns
6   lease: register port address to registers        16 + 2     -15.9      port budget of 5.5 ns plus decode
7   slice: lease agent to the ring                   18         -41.0      ``report_pool`` select to the partition's
    (``ring_tx_msg``), a partition port                                    output port, with the port's budget
8   slice: decision to ``lease_agent.return_ready``  1          -40.0      cross-unit path inside the slice
9   slice: record pipeline into the record banks     84         -36.0      SRAM input pins (address, data, enables)
                                                                           after the A4 pick
10  slice: release buffer into the record banks      88 + 4     -28.7      SRAM input pins, and the record SRAM's
                                                                           read address (-14.5 ps)
11  slice: release buffer internal, decision to      some       -7.8       logic mapped for 1.111 ns
    registers                                                   / -2.9
==  ===============================================  =========  =========  ===========================================

Classes of the plan that did not fail: the admission loop proper (+4.6 ps on
the pool counters in sign-off), the A3 compare (+50.9 ps against its bound of
the period less 50 ps at 1.0 GHz), the admission input stage (+53.3 ps), the
lease broadcast input and reset fan-out of the partitions (inside their
period-share budgets), the top's cross-boundary paths, the ring and the
broadcast chain (the top met with +17.2 ps). The loop's +4.6 ps is under the
about 105 ps that the flow's routed loop report needs for 50 ps in flat timing
(G4), so the loop is still a class to act on.

What was done at each cause
===========================

The admission loop and the A3 compare (RTL, tried)
--------------------------------------------------

One restructuring was tried on the decision unit: A3 preselects both outcomes
of the next decision so that A4's select is one level shallower. Placed, on the
layout closed at 1.0 GHz, it moved the A3 compare from +75.0 to +80.0 ps and
the pool counters from +99.5 to +101.0 ps; routed, the A3 compare went from
+65.0 to +73.4 ps and the counters from +105.6 to +96.2 ps (flow's
``final.loop.rpt``, 1.0 GHz). The counters, which are the loop, lost 9.4 ps
routed, within the placement noise that the Admission loop record gives for
one step but in the wrong direction, so the step was not landed and the RTL of
release 1.1 stands. The Admission loop record lists the step with its figures.

Without an RTL change the loop reaches 105.6 ps in the routed loop report once
the flow closes at 1.0 GHz (below), which meets the 105 ps that G4 asks for.

The lease partition's estimate read (classes 1 to 4)
----------------------------------------------------

The cause is the estimate bank's read: a typical-only SRAM view gives 239.8 ps
of clock-to-output with the SS derate, and the five-operand sum behind it
follows in the same cycle. The RTL step at that cause would register the raw
read and start it one cycle earlier. It changes the lease engine's cycle
timing, so it needs the model and the specification with it and a check in the
Murphi models; it was not made. The flow closed the class instead, with
synthesis and repair at the 1.0 GHz period (sizing, LVT and SLVT): the path
ends at +65.1 ps in the lease partition's sign-off at 1.0 GHz (+35.7 ps in
the first candidate, 89a07a2), and the partition's SLVT share is 7.2% of its
routed cells (4.6% in the netlist). The estimate bank's read data keep
+38.3 ps at SS at 1.0 GHz (+25.6 ps in 89a07a2) in the flow's
timer on the hand-off views (the SRAM headroom table of the integration
notes).

This is the weakness of the grade: the class is closed by the cells' speed,
not at the logic's depth, and its margin rests on a typical SRAM view with a
derate. The restructuring stays the step to take if the margin is ever needed.

Placement and macros
--------------------

No macro moved and no placement setting changed; the record banks and the
estimate banks stay where release 1.1 placed them. The SRAM input-pin classes
(4, 9, 10) closed with the flow's repair at 1.0 GHz; each SRAM path keeps at
least 20 ps at SS (the SRAM headroom table).

Vt and sizing
-------------

The flow now closes every level at 1.0 GHz (the default period of the layout's
constraints), and the 900 MHz grade is signed on the same layout. Synthesis,
the placer's timing-driven mode and repair then size and swap cells for the
shorter period. The classes left over after synthesis (2, 5, 6, 7, 8, 11)
closed that way. SLVT shares (``make checks``): slice 8.0% of its routed cells
(12.8% in the synthesized netlist), lease partition 7.2%
(4.6%), top netlist 0.2%, against 25%.

Changes of cycle timing
=======================

None. The RTL of release 1.2 is that of release 1.1, so the slice's admission
and release port traces, the one-cycle loop, the 5-cycle latency and every
bound of the specification are those of release 1.1, and the locked bench
passes unchanged on every configuration.

Release 1.2 at both grades
==========================

The release run of commit f155a6a (the Release 1.2 record) signed the one
layout under both grades. Setup at SS and hold at FF in sign-off, with no
failing endpoint at any level:

=================  ==========  ==========  ==========  ==========
Level              Setup,      Setup,      Hold, FF    Verdict at 1.0 GHz
                   900 MHz     1.0 GHz
=================  ==========  ==========  ==========  ==========
slice              +73.7       +58.2       +10.2       OPEN (bench)
lease partition    +119.8      +46.2       +5.5        OPEN (bench)
die                +129.7      +21.7       +11.2       OPEN (bench)
slice, stepping B  +121.2      +57.6       +10.4       OPEN (bench)
die, stepping B    +130.1      +22.1       +11.2       OPEN (bench)
=================  ==========  ==========  ==========  ==========

The 900 MHz configurations give SIGNOFF PASS. The 1.0 GHz ones give SIGNOFF
OPEN on the bench's ``lease`` case only, which the released bench does not
reach at a 0.996 ns core period, and on the checks that stop on that run
(section The 1.0 GHz grade of the Runner-BPR Specification). Flat timing
across the die at 1.0 GHz gives +21.1 ps of setup at SS (the same in
stepping B), on the admission input ``adm_req_data[84]`` into ``u_slice2``,
and +6.1 ps of hold at FF. The die's sign-off setup at 1.0 GHz, +21.7 ps, is
on the same inputs: they carry the hold buffers that the top's flow puts on
them so that flat timing keeps its hold margin (section Timing margins after
routing of the Runner-BPR Specification). In the first candidate, commit
89a07a2, the die read +76.0 ps and flat timing +24.3 ps on a path inside a
slice.

The classes of the first table, in the release's sign-off at 1.0 GHz (worst
endpoint of each, ps):

==  ===============================================  ==========  ==========
#   Class                                            Before      After
==  ===============================================  ==========  ==========
1   lease: estimate bank read to the engine          -82.6       +65.1
2   lease: engine to engine                          -61.1       +82.3
3   lease: estimate read to the table and registers  -64.0       +46.2 (1)
4   lease: estimate read to the table SRAM's pins    -39.9       +87.3
5   lease: report unit                               -50.1       +90.9
6   lease: register port address to registers        -15.9       +62.4
7   slice: lease agent to ``ring_tx_msg``            -41.0       +91.6
8   slice: decision to ``return_ready``              -40.0       +60.6
9   slice: record pipeline registers                 -36.0       +61.3
10  slice: release buffer into the record banks      -28.7       +87.8
11  slice: release buffer internal                   -7.8        +68.6
\-  slice: A3 compare, against the period less 50    +50.9       +65.7
\-  slice: pool counters (the loop)                  +4.6        +116.3
\-  slice: admission input                           +53.3       +84.8
\-  slice: ring and broadcast input port             (met)       +58.2
==  ===============================================  ==========  ==========

The after figures are the worst endpoints that the same patterns select in
the release's ``sta.tsv`` of ``bpr_slice_ghz`` and ``bpr_lease_ghz``; the
before figures are the classes as first sorted.

(1) In the release run the worst path into the table SRAM's clock gate, class
3's endpoint, starts at the configuration register ``u_regs.reserve[7]``
(+46.2 ps, the lease partition's worst setup at 1.0 GHz), not at the estimate
read; no endpoint's worst path starts at the read in that class. In the first
candidate of release 1.2 (commit 89a07a2) the same endpoint read +40.4 ps from
the read, and the worst path from ``reserve`` read +94.4 ps (into the table's
write data); the lease partition was
placed and routed again when its scan chains were fixed at release 1.1's ends.

Power and IR at 1.0 GHz
=======================

Before the timing work, the top's IR at 1.0 GHz was run on release 1.1's
layout with the partitions' 1.0 GHz power counted in (the slice's 24.5 mW and
the lease partition's 26.8 mW from their 1.0 GHz sign-off runs, given to the
top's analysis in a trial configuration that was not kept): 2.387% on ``VDD``
(16.7 mV) and 2.280% on ``VSS`` (16.0 mV), against 2.5%. The worst point is
the gateway bay's receive FIFO SRAM, as at 900 MHz. In release 1.2's runs the
sign-off command itself counts each partition in the top's analysis with the
power of that partition's own run at the same grade.

The stacked drop (``scripts/stacked_drop.py``: the top's worst drop inside a
10 um band of a partition's outline, plus that partition's own worst, per net)
on release 1.1's layout at 1.0 GHz was 10.13 mV at the lease partition on
``VSS`` (8.07 mV of the top, 2.06 mV of the partition), 9.32 mV on ``VDD``,
and 3.8 to 5.2 mV at the slices, against 18.9 mV. Those partial runs' top
analysis did not count the partitions' power at their places, so these figures
are low; release 1.2's runs below count it. The M9 straps, M8 and the
partitions' grids were not changed. Release 1.2's figures at both grades:

==========  =====  ================  ================
Partition   Rail   900 MHz (mV)      1.0 GHz (mV)
==========  =====  ================  ================
u_lease     VSS    10.23             10.30
u_slice0    VSS    16.02             16.71
u_slice3    VSS    15.76             16.43
u_slice2    VDD    14.32             14.99
==========  =====  ================  ================

The worst stacked drop is at ``u_slice0`` on ``VSS`` at both grades (13.82 mV
of the top and 2.89 mV of the slice at 1.0 GHz), under 18.9 mV, and every
level keeps its own limit at both grades (slice 0.43% and 0.48%, lease
partition 0.31% and 0.32%, top 2.39% at both). The full table is in the
integration notes.

Power per level at both grades (sign-off's ``power`` check, typical corner,
bench activity):


======================  ==========================  ==========================
Level                   900 MHz                     1.0 GHz
======================  ==========================  ==========================
slice (each of four)    23.70 mW, leakage 2.8%      24.39 mW, leakage 2.8%
lease partition         25.48 mW, leakage 3.2%      26.89 mW, leakage 3.0%
top's own cells         11.68 mW, leakage 2.2%      12.18 mW, leakage 2.1%
die                     131.95 mW, leakage 2.8%     136.62 mW, leakage 2.8%
======================  ==========================  ==========================

Stepping B's figures are within 0.01 mW of these. Leakage at SS and 100 C was
not analysed.
