==================================
The lease case and the core period
==================================

The bench's ``lease`` case first churns grants, revokes, returns and reclaims
over two hot pools per slice. It then fills pool 0 of slice 1 and pool 3 of
slice 3, lowers LOW and HIGH to 0 with a revoke time-out of 16 cycles, and
checks that both pools end up storing more cells than their blocks allow
(``check_over_limit``). On the released bench (commit c7f2dc8) that check
failed at a core period of 1.000 ns and below, which includes the 0.996 ns of
the 1.0 GHz configurations. The design matched the model at every port in those
runs. Commit 633edc6 fixes the case, and this record gives the cause, the fix
and the runs before and after it.

Cause
=====

We ran the lease case alone on the released bench in the simulator, with probe
lines in a copy of the bench kept outside the repository. Every register write
of the case takes about ten ``clk_reg`` cycles (100 ns) from its request to
the end of the acknowledge, and its length in core cycles follows the period.
The first write of a group is a few cycles shorter because it starts at the
next falling edge of ``clk_reg``.

=========  ==============================  ===================  ==========  ==========  ======
Period     Core cycles of the writes       The last three       Pool 0 of   Pool 3 of   Result
(ns)       HIGH, FREE_LOW, three TIMEOUT,  (TIMEOUT 16, LOW 0,  slice 1     slice 3
           LOW, HIGH                       HIGH 0)
=========  ==============================  ===================  ==========  ==========  ======
0.996      100, 100, 97/100/100, 101, 100  94, 101, 100         312 / 4     250 / 4     fail
1.000      98, 100, 96/100/100, 100, 100   96, 100, 100         312 / 4     250 / 4     fail
0.999      99, 100, 97/100/101, 100, 100   98, 100, 100         313 / 4     251 / 3     pass
1.111      89, 90, 86/90/90, 90, 90        83, 90, 90           251 / 3     252 / 3     pass
=========  ==============================  ===================  ==========  ==========  ======

The pool columns give the cells that the bench expects (``expected_used``)
against the blocks that the pool register reads when ``check_over_limit``
reads them. The 0.996 ns run of the 1.0 GHz sign-off read the same pool one
cell higher in Verilator::

  ERROR at 13097.917 ns: slice 3 pool 3: 251 cells against 4 blocks, the
  reclaim case was not reached

After the writes of LOW and HIGH the case waited ``3 * REPORT_ROUND + 200``
core cycles and took two snapshots, which quiesce the traffic, before the
check. That wait is the one at fault. A pool's REVOKE can only go out at the
pool's own REPORT, once every 640 cycles, and only while fewer than six blocks
are revoking. The REPORTs of pools 0 to 2 of every slice and of pool 3 of
slice 0 reach the lease just ahead of pool 3 of slice 3, and their REVOKEs take
the six places round after round while those pools hold two blocks or more.
The pool therefore waits several rounds for its place. The window from the
HIGH write to the check is about 2,900 cycles at both periods, but where it
starts in the REPORT round follows the writes' length in core cycles. At
1.111 ns the pool's first REPORT comes 95 cycles after the write, and the
window holds five of them. At 0.996 ns it comes 478 cycles after the write,
and the window holds four, while the pool needed its fifth:

==============================  ====================  ====================
Core cycle                      0.996 ns              1.111 ns
==============================  ====================  ====================
HIGH written as 0               10,219                9,953
REPORT 1 (blocks revoking)      10,697 (6)            10,048 (6)
REPORT 2                        11,337 (6)            10,688 (6)
REPORT 3                        11,977 (6)            11,328 (6)
REPORT 4                        12,617 (6)            11,968 (3), REVOKE
REPORT 5                        13,257 (4), REVOKE    12,608 (revoked)
RECLAIM sent                    13,426                12,081
``check_over_limit`` reads it   13,161                12,807
==============================  ====================  ====================

The old run at 0.996 ns stops at its failed check. Its fifth REPORT and the
RECLAIM are taken from the fixed bench, whose run is the same up to cycle
12,338, where the old wait ended.

At 0.999 ns the fourth REPORT found five blocks revoking, and the pool was
revoked at 12,621 and reclaimed at 12,754, ahead of its check at 13,131. That
period passed on a margin of one place, not by a different mechanism.

Fix
===

Commit 633edc6 changes ``run_lease`` and adds two helper tasks, and no other
case. After the three REPORT rounds of grants, which are core cycles by design,
``wait_pool_full`` waits until each pool holds at least two blocks in the
bench's model, with more cells than one block fewer could hold, for at most
one more round. After the writes, ``wait_pool_reclaimed`` waits until the
model shows each pool reclaimed, for at most 8 REPORT rounds from the end of
the HIGH write. Each bound fails with its own message. The snapshots, their checks and
``check_over_limit`` are as before, and a pool that is reclaimed but not over
its limit still fails the case.

In a sweep of the lease case from 0.90 to 1.20 ns in steps of 0.01 ns, and at
0.995 to 0.999 ns, the RECLAIMs came at most 5.02 rounds after the HIGH write
on both revisions, and at most 5.04 rounds in Verilator (base RTL, at the
periods of the table below). The bound of 8 rounds leaves about three more. The old window was
only the length of the case's stimulus and no latency of the specification,
but note that the new wait runs past it where the pool needs its fifth REPORT
(at 0.996 ns the wait ends at cycle 13,433).

The stepping-B bench patch still applies at ``--fuzz=0`` with offsets and was
not regenerated. Its patched bench differs from the patched bench of
c7f2dc8 in exactly the lines that the commit adds and removes.

Lease case alone
================

Both benches ran the lease case alone on the base RTL and on stepping B
(``make stepping-b-sources``) in the simulator with seed 1. A cell gives the
result and the cells against blocks of pool 0 of slice 1, then of pool 3 of
slice 3, at ``check_over_limit``.

=======  ========================  ========================  ========================  ========================
Period   Old bench, base           Old bench, B              New bench, base           New bench, B
(ns)
=======  ========================  ========================  ========================  ========================
0.900    fail, 312/4, 312/5        fail, 312/4, 312/5        pass, 312/4, 312/4        pass, 312/4, 312/4
0.950    fail, 311/4, 312/5        fail, 313/4, 313/5        pass, 311/4, 312/4        pass, 313/4, 313/4
0.996    fail, 312/4, 250/4        fail, 312/4, 250/4        pass, 312/4, 250/3        pass, 312/4, 250/3
1.000    fail, 312/4, 250/4        fail, 312/4, 250/4        pass, 312/4, 250/3        pass, 312/4, 250/3
1.050    pass, 249/3, 250/3        pass, 250/3, 250/3        pass, 249/3, 250/3        pass, 250/3, 250/3
1.111    pass, 251/3, 252/3        pass, 250/3, 252/3        pass, 251/3, 252/3        pass, 250/3, 252/3
1.200    pass, 251/3, 312/4        pass, 251/3, 311/4        pass, 251/3, 312/4        pass, 251/3, 311/4
=======  ========================  ========================  ========================  ========================

Every failure of the old bench is the same error on pool 3 of slice 3, with 0
port mismatches. At 0.900 and 0.950 ns that pool took a fifth block before the
limits fell, and it held all five at the check. The new bench reaches the case
at all 36 periods of the sweep on both revisions.

The same runs on the base RTL in Verilator, and at 0.999 ns, gave the same
results, with figures a cell or two apart. Pool 3 of slice 3 read 251 cells
against 4 blocks at 0.996 and 1.000 ns on the old bench, as in the sign-off
run, and 251 against 3 on the new one. The old bench passed at 0.999 ns in
both simulators.

Whole bench
===========

The four slice configurations ran their bench check in the sign-off command
(``--only bench``), in Verilator, with the fixed bench. Every run printed
BENCH PASS.

==================  =========  ====  ===========================  ============================
Configuration       Period     Runs  Lease run (core cycles)      Verdict of the bench check
                    (ns)
==================  =========  ====  ===========================  ============================
bpr_slice           1.111      12    pass (22,591)                PASS, 15 of 15
bpr_slice_b         1.111      12    pass (22,591)                PASS, 15 of 15
bpr_slice_ghz       0.996      12    pass (25,038)                FAIL, 15 of 16
bpr_slice_b_ghz     0.996      12    pass (25,038)                FAIL, 15 of 16
==================  =========  ====  ===========================  ============================

The bench checks of the other three 1.0 GHz configurations (``bpr_lease_ghz``,
``bpr_top_ghz`` and ``bpr_top_b_ghz``) were run the same way, and all their runs
passed too. Every 1.0 GHz bench check fails only on the bench's pending list,
whose rows for this fault no longer match a failure::

  fail pending/run/test=lease,period_ns=0.996: nothing fails under the pending
  row bpr_*_ghz:bench:run/test=lease,period_ns=0.996: remove the row

The runs' Verilator wall times add up to 27 to 32 s for each configuration,
within the 40 s of the bench.

Coverage and mutants
====================

=================  ===============  ===============  ========  ========  ==========================
Configuration      Lines            Branches         Mutants   Control   Survivors
=================  ===============  ===============  ========  ========  ==========================
bpr_slice          99.688% (639 of  99.111% (223 of  28 of 30  17 of 20  4, 19, 99, 103, 107
                   641)             225)
bpr_slice_ghz      99.688% (639 of  99.111% (223 of  27 of 30  17 of 20  4, 19, 23, 99, 103, 107
                   641)             225)
bpr_slice_b        99.689% (641 of  99.111% (223 of  28 of 30  18 of 20  4, 18, 99, 103
                   643)             225)
bpr_slice_b_ghz    99.689% (641 of  99.111% (223 of  28 of 30  18 of 20  4, 18, 99, 103
                   643)             225)
=================  ===============  ===============  ========  ========  ==========================

The 1.0 GHz coverage and mutants checks also fail only on their stale pending
rows. The draws are the same at both grades. Survivors 4, 18, 19, 99, 103 and
107 are the known ones of the specification.

Mutant 23 survives at 1.0 GHz and is caught at 900 MHz::

  rtl/bpr_decision.sv:106: bit 5 of a constant inverted in
  'signed'({2'b0, selected_limit}) - signed'({1'b0, used_if_admitted})', in
  the logic of u_decision.free_if_admitted_less

Bit 5 of ``selected_limit`` is always 0, so the mutant raises the lowered
limit of the admitted outcome by 32 cells. At 900 MHz the lease run catches it
at core cycle 3,565, in its first churn phase and well before the part that
the fix changed::

  MISMATCH at 3960.471 ns (clk_core cycle 3565): adm_rsp_admit dut f model e

At 0.996 ns no run reaches that coincidence. No test was added for it.

Stimulus at 1.111 ns
====================

At 1.111 ns the case is the same up to the end of the HIGH write (cycle 9,953
in both). The old wait ended at cycle 12,073, before the RECLAIM of pool 3 of
slice 3 (12,081), which reached the pool during the snapshots. The new wait
ends at 12,088, and the rest of the case runs 15 cycles later. The checks read
the same figures (251 cells against 3 blocks and 252 against 3).

=================================  ==========  ==========
Lease run at 1.111 ns, base        Old bench   New bench
=================================  ==========  ==========
FIGURE cycles                      22,573      22,591
REPORTs sent by the slices         2,780       2,784
GRANTs                             404         404
REVOKEs                            241         242
RECLAIMs                           32          32
RETURNs                            241         242
=================================  ==========  ==========

The message counts come from the probe copy of each bench. The lease run
prints no other FIGURE line. On stepping B the same comparison gives 22,573
against 22,591 cycles and one REVOKE and one RETURN more (241 against 242). In
Verilator on the base RTL it gives 22,573 against 22,591 cycles, 2,780
against 2,784 REPORTs and 241 against 243 REVOKEs and RETURNs, with 403
GRANTs and 29 RECLAIMs in both.

Not run
=======

Gate-level simulation of the lease case was not run, because this build holds
no synthesized or routed netlist. The bench checks of ``bpr_lease``,
``bpr_top`` and ``bpr_top_b`` at 900 MHz were not run, nor coverage and mutants
beyond the four slice configurations. The sweeps used seed 1 only, and the
lease case alone ran in Verilator on the base RTL only. The four
pending rows of this fault were then removed (commit 2c86e62). The lock check
passes. The release run of release 1.3 runs the whole bench, coverage,
mutants and gate-level simulation of all ten configurations (the Release 1.3
record).
