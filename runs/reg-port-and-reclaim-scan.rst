===========================================================
The register port across a core reset, and the reclaim scan
===========================================================

Two faults of the base RTL broke rules of the Runner-BPR Interface in both
revisions and both grades. Both are mended at their cause, each with a bench
check that fails on the RTL before the mend, and the lease partition and the
top were laid out again. This record gives the runs that showed the faults,
the area that the first form of the scan's mend cost, and the trial layout
before the release run.

The register port
=================

A core reset cleared the port's done flag, its read data and the request's
synchronizer, while the ``clk_reg`` side went on acting on a done that was
already in its synchronizer. The bench's new sweep in ``reset_core`` shows it
on the RTL of commit d383acf with that commit's reference model (``signoff
run signoff/bpr_top.toml --only design,bench``, the sweep of commit 96b6635
copied in). At offset 16, the reset falls a few cycles after the read's
response reached the port::

    ERROR at 10492.917 ns: reg_ack fell 1 cycles after reg_req
    ERROR at 10512.917 ns: reg_ack rose 1 cycles after reg_req
    ERROR at 10517.917 ns: core reset at offset 16: HIGH read 0x00000000, expected 0x00001234 or 0x100
    ERROR at 10517.917 ns: core reset at offset 16: RESERVE read 0x00000100 after the reset, expected 0x40
    ERROR at 10522.917 ns: reg_ack fell 1 cycles after reg_req
    BENCH FAIL: 5 check errors, 0 port mismatches in test reset_core

The model had the same fault, so no port mismatch was reported, and only the
sweep's own checks show it. Commit 147bae5 keeps the done flag, its data and
the request's synchronizer through a core reset, so the flag still falls with
the request. An access answered before the reset is then acknowledged once
with its data, and one not yet answered is issued again after the reset. The
core side also takes a response only while busy. The gateway's FIFO halves and
link state already clear both sides when either domain resets, and the
``clk_reg`` reset's effect on the core side was already handled, so the port
was the only crossing with the fault.

The reclaim scan
================

The age of a revoke is ``now - start`` in 16 bits, and the scan judged it only
when its pointer stood on the pair. A round of the scan takes at least 80
idle cycles, so an age between TIMEOUT and 65,535 that the pointer missed
wrapped to 0. On the same RTL, ``revoke_hold`` at TIMEOUT 65,535 gives::

    ERROR at 87413.371 ns: revoke hold: slice 0 pool 14 not reclaimed 65999 cycles after its revoke
    (the same for the five other pools)
    ERROR at 87413.371 ns: revoke hold: the six were not reclaimed
    BENCH FAIL: 7 check errors, 0 port mismatches in test revoke_hold

Commit dddff26 added a 2-bit count per pair of the cycles after the revoke in
which the low 15 bits of ``now`` are 0, 160 flops beside the 80 reclaimed
bits. A count of 3, or of 2 with a 16-bit age below 32,768, means that the age
has passed 65,535. That netlist did not fit the lease partition's frozen
outline at the start target: the own target check failed with 53.3% at the
floorplan against 52% within one point. Commit 5696ff3 folds the count into
one 2-bit phase per pair (young, second, third, reclaimed), since a reclaimed
revoke needs no count and the count's parity is bit 15 of ``now`` against bit
15 of the start. The overdue rule is the same.

=========================================  ==============  ===========  ==============
Lease netlist at the floorplan             Registers       Cell area    Utilization
                                                           (um2)
=========================================  ==============  ===========  ==============
before the mend (commit 147bae5)           5,833           5,302.3      52.2%
2-bit count beside reclaimed (dddff26)     5,993           5,406.6      53.3% (fails)
phase with reclaimed folded in (5696ff3)   5,913           5,366.8      52.9%
=========================================  ==============  ===========  ==============

Two other forms of the phase logic were synthesized on the way and gave
5,414.5 and 5,406.8 um2 (synthesis moves by about 30 um2 between equivalent
forms). The committed form writes the advance as one condition,
``phase[0] ^ now[15] ^ start[15]``.

Trial layout
============

The trial layout of commit 5696ff3 (with the lease flow's ECO margin of
ed39069) in the working build, before the release run:

=====================  ==============================  ==============================
Run                    Setup / hold (ps)               Note
=====================  ==============================  ==============================
lease flow, routed     +35.2 at SS, 1.0 GHz / +6.0 FF  the ECO's 25 ps margin leaves
                                                       the database as it is
bpr_lease_ghz timing   +37.3 / +5.3                    ``--only slack,electrical``
bpr_top_ghz timing     +56.7 / +10.2                   ``--only slack,electrical``
bpr_slice_ghz timing   +55.3 / +10.5                   ``--only slack,electrical``
own checks             pass                            lease 52.9%, flat timing passes
=====================  ==============================  ==============================

The first trial layout, of the 2-bit count in dddff26, read +17.6 ps at SS at
1.0 GHz in the lease's routed report, on the path from an estimate bank's read
data into the engine's partial sum. Every SRAM path keeps 20 ps there, so the
lease flow's ECO stage now repairs to 25 ps (commit ed39069); the repair
brought that layout to +30.6 ps. The layout of 5696ff3 meets the margin
without repair.

``make compare-views`` of that trial build against release 1.1's hand-off,
built again from commit c7f2dc8, found no structural difference at any level
of either revision. The figures of the release are those of the clean run in
the Release 1.4 record.

Not run
=======

The third phase of the scan (three passes or more without a visit of the scan
after the second) cannot be reached in the bench, since the scan returns to
every pair within a few hundred cycles there. It is covered by the reasoning
in the specification's Lease engine section only, and a mutant of it would
survive.
