===========================
Stepping-B ECO on the slice
===========================

Stepping B changes one decision of the slice: while a pool's revoke is pending
and not reclaimed, its cells are admitted against one block less. The base's
routed slice is frozen, so the change goes in as an ECO on that database
(``flow/eco_b/eco.tcl``, ``make final-bpr_slice_b``), and the top of stepping B
takes the new slice's views on the base's routed top (``flow/top/eco_b.tcl``,
``make final-bpr_top_b``). The lease partition is the same in both revisions,
and its sign-off serves both.

How the stage works
===================

The patched RTL is synthesized as the base is. The router's netlist update then
takes the new netlist onto the routed slice: it pairs registers, macros and
ports by name, proves which nets of the new netlist equal nets of the database,
keeps every cell that still serves and brings in only the rest, and removes the
wires of the nets that change. A synthesized netlist has no scan, so the patched
netlist first gets the base's chains (``flow/eco_b/scan_netlist.py``): every base
flop keeps its scan master and chain position, the two retired flops drop out,
and the two new flops become scan flops. With the unpatched netlist prepared the
same way, the update changes nothing, so what it brings in is the stepping-B
logic alone.

The stage then legalizes only the new and changed cells, with every other
placed cell locked. Each new flop is moved to the least loaded existing leaf of
its clock within 10 um, so no clock cell is added, and stitched into the chain
link that it lengthens least. The changed nets are routed incrementally, the
slice is repaired on extracted wires to the base's margins (50 ps setup, 5 ps
hold), filled and streamed.

A first patch form failed
=========================

The first stepping-B patch wrote the RETURN space check as
``next_used + 64 <= 64 * next_blocks``. The update kept the base's
``next_used`` nets, which arrive late through the admission loop, and put the
new adder behind them, so ``u_lease_agent.return_ready`` came out at -99.4 ps
after routing. Repair on extracted wires reached -15.4 ps in the flow, and
sign-off read::

   setup/func/SS   -0.002346 ns, 1 of 6987 endpoints miss

Eight repair rounds, remapping and a repair before routing did not close it
within the budget of 300 cells. The patch now takes the 64 cells off the block
side (``next_used <= 64 * next_blocks - 64``), which meets only the compare on
the late side. The change is structural, and the equivalence check proves the
routed netlist equal to the patched RTL.

Result
======

Figures from the stage's reports and a sign-off run of ``frozen``, ``equiv``,
``slack``, ``electrical`` and ``goals`` on the build of commit 1d0ec38:

======================================  ==========================================
Item                                    Stepping B
======================================  ==========================================
cells added                             80, 2 of them flops
cells removed                           12 (10 dead gates, ``reclaim_a3``,
                                        ``return_lowers_a3``)
cells resized                           69
cells moved                             7
``eco_cells`` (added + moved)           87, goal at most 300
frozen check                            ports, clock tree, placement, pins, pin
                                        order and outline unchanged but for the
                                        named exceptions (4 in the clock tree,
                                        19 in placement)
equivalence with the patched RTL        proved (scan_en at 0)
======================================  ==========================================

======================================  ==============  ============================  ==========
New flop                                Clock leaf      Sinks on it                   Chain
======================================  ==============  ============================  ==========
``u_decision.selected_lowered``         leaf 66         27 (the leaf of the           5, flop 53
                                                        ``selected_blocks`` flops)
``u_lease_agent.revoke_a3``             leaf 109        16 (the update had chosen     5, flop 54
                                                        leaf 106 with 27)
======================================  ==============  ============================  ==========

Both flops sit between ``u_regs.cfg_rsp_rdata[0]`` and
``u_lease_agent.queue_block[23]`` in chain 5, which now holds 550 flops. The
scan shift of the die passes through all 34 chains with the stepping-B slice.

Timing before and after, in ps, setup at SS and hold at FF:

=========================================  ==========  ==========  =====================
Figure                                     Base        Stepping B  Source
=========================================  ==========  ==========  =====================
slice worst setup                          +60.3       +62.5       sign-off
slice worst hold                           +7.4        +7.4        sign-off
A3 compare, against the period less 150    +67.1       +68.3       sign-off
A3 compare, setup slack                    +217.1      +218.3      sign-off
admission loop setup                       +55.9       +56.1       ``final.loop.rpt``
admission loop hold                        +7.5        +7.5        ``final.loop.rpt``
flat timing of the die, func setup         +23.2       +24.0       check-flat-timing
=========================================  ==========  ==========  =====================

Stepping B used none of the 150 ps reserve of A3. The lowering drives the
base's existing one-block-less select through one OR gate on two flops, so the
compare's path is the base's.

The top of stepping B
=====================

The stepping-B slice keeps its outline, pins and clock pin, so its LEF equals
the base's. The top's ECO stage starts from the base's routed top after its hold
ECO, times it on extracted wires with the stepping-B views and found nothing to
repair (setup +111.7 ps, hold +14.5 ps at FF in the flow). The frozen check of
``bpr_top_b`` found no change in ports, logic, clock tree, placement, pins or
outline.

Not checked here
================

The whole sign-off of both stepping-B configurations is in the record of the
release run. The stage was run on 8 threads in about 30 seconds.
