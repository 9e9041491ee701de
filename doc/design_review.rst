========================
Runner-BPR Design Review
========================

Before any design work the plan was reviewed by engineers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported each fault with its failing case (R1 to R13). A second
reading of the plan found six more (S1 to S6), and the Murphi pipeline model
found one more, listed here under the name of its counterexample (P5). Each
case held for the plan as written. The fixes are part of the Runner-BPR
Specification and the Runner-BPR Interface.

Testbench runs are named by their plusargs (``+test=...``). ``make model``
runs both Murphi models with every fix in, and ``make model-variants`` takes
out one fix at a time and expects the model to fail. Neither runs in CI. All
rows that rest on the stepping-B revision are not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Admissions to queues 0, 4, 8 and releases to queues 64, 68, 72 all hit
       bank 0 and never merge. With 8 entries in use, the admission accepted in
       that cycle still takes the read port, so the next release finds no entry
       and is lost.
     - serious
     - ``adm_req_ready`` is a flop that falls at 6 entries in use, and buffered
       releases take idle read slots ahead of register accesses.
     - ``+test=stall`` (ready against the predicted fill, no release lost)
   * - R2
     - With queue = port x 8 + class and all traffic in class 0, every record
       operation maps to bank 0 under ``q[1:0]``, and admissions fall to 0.1 to
       0.2 per cycle.
     - serious
     - Folded bank index ``q[1:0] ^ q[3:2] ^ q[5:4] ^ q[7:6] ^ {0, q[8]}``,
       address ``q[8:2]``.
     - ``+test=workload``, class-concentrated half (99.98% of the offered
       cells admitted after warm-up)
   * - R3
     - A pool at limit 128 with a revoke pending and a cell in each cycle sends
       RETURN at used 64. The cell already in A3 was precomputed against 128
       and is admitted, so 66 cells stand on 64 of quota. RECLAIM and the
       stepping-B bit have the same hole.
     - serious
     - Each limit decrease reaches A3 in the cycle it is decided, and RETURN
       waits until free space less the pool's cells in A3 and A4 is at least 64.
     - ``make model`` and ``make model-variants`` (pipeline model, cases P1 to
       P3, both revisions), ``+test=lease`` (used cells checked against the
       blocks held). The stepping-B bench is not written yet.
   * - R4
     - Slice 1 sends RETURN(b) just before the reclaim timer expires. The
       RECLAIM arrives first, the slice removes b again (its block count can
       wrap), and the lease frees b twice and can grant it to two pools.
     - serious
     - RECLAIM is an order to return, answered by RETURN. A slice ignores a
       RECLAIM for a block it no longer holds, and only a RETURN frees a block.
     - ``make model`` (message model, the crossing as a cover) and ``make
       model-variants`` (case M2), ``+test=lease`` (churn with TIMEOUT of 2 to
       20 cycles). The bench does not yet replay the crossing cycle by cycle.
   * - R5
     - With ``rst_d2d_n`` alone on one die the peer keeps sending into logic in
       reset and never gets its credits back. A core reset alone leaves the two
       FIFO pointer halves out of step (0 against 37 reads as 91 words).
     - serious
     - Ready signals in both directions, a receiver in reset drops ready and
       discards flits, credits restart at 64, and both FIFO halves reset when
       either domain does.
     - ``+test=reset_d2d``, ``+test=reset_core``, ``+test=d2d``
   * - R6
     - Gate-level runs start the SRAMs at random data or all ones. The first
       admission to queue 5 reads occupancy 65,535 and is dropped where the
       model admits it.
     - serious
     - A clear sweep after each core reset, with ``adm_req_ready`` low and no
       grants until it ends.
     - ``+test=reset_core``, every run from random starts and from all ones on
       the RTL, the four-state check in CI, and sign-off's gate-level runs from
       random starts and all ones at every level (b2bd730).
   * - R7
     - ASAP7 clock gates pass no edge in static timing with the test enable at
       1, so with ``scan_en`` held by case analysis the flow times no shift path
       behind a gate and repairs no chain hold.
     - serious
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and
       only sign-off's mode files hold them.
     - shift-mode hold at the fast corner in the whole sign-off of every level
       and in the flat timing of the die (b2bd730)
   * - R8
     - A slice pitch draws about 46 mW as sign-off counts SRAM power, and the
       top grid would drop 2.5% to 4.7% against the 2.0% it was given.
     - serious
     - IR split of 0.5% per partition and 2.5% at the top, bumps fed over their
       pad area, each SRAM clock gated by its access enables.
     - static IR drop at sign-off: slice 0.19%, lease partition 0.37%, top
       2.38% (b2bd730)
   * - R9
     - The clock trunk was planned on M7 along the north rim, but M7 is
       vertical in ASAP7 and the wire would short each M7 strap feeding the
       rim.
     - serious
     - Trunk on M6 with double width and spacing and no strap on its tracks,
       M7 drops to each partition.
     - the top's clock plan report (trunk on M6, 0.5 um from the nearest
       strap), its trunk report by layer, and the routing, DRC and clock checks
       of its whole sign-off (b2bd730)
   * - R10
     - The synchronizers need ``DFFASRHQNx1``, and no ASAP7 scan flop has an
       asynchronous reset, so "all flops are scan flops" was false.
     - minor
     - The six synchronizer flops stay outside the chains and are excluded by
       name, and the shift-mode reset bypass is a crossing of its own.
     - scan target check (in CI for the slice), the top's chain report, and
       sign-off's crossing check of the top, which lists each reset pin into
       its synchronizer
   * - R11
     - A stacked record pair is 67.2 um tall and the ledger 42 um, which do not
       fit on one edge of the partition.
     - minor
     - The ledger stands outboard of one pair with a 4 um routing channel.
     - floorplan target check (in CI for the slice)
   * - R12
     - The frozen-design check reports cells added and moved but bounds
       neither, so a 370-cell ECO would pass.
     - minor
     - The stepping-B configurations carry a goal of 300 on cells added plus
       cells moved.
     - stepping-B sign-off, whose configuration is not written yet
   * - R13
     - The locked cell counts are twice each level's estimate, so the size
       check allows three times the estimate.
     - minor
     - Not changed. The locked value is only a ceiling, because synthesis
       settings alone move the count by half. The measured sizes replace the
       plan's in the specification.
     - cell count at each synthesis and sign-off's size check: slice 19,043,
       lease partition 24,613 and top 8,961 synthesized cells (b2bd730)
   * - S1
     - All blocks are leased and pool A holds one block with 64 cells. Its
       revoke becomes a RECLAIM, the slice returns the block at once, and the
       lease grants it to pool B, which admits 64 more cells. The die now holds
       more cells than its quota, and each further RECLAIM adds 64.
     - serious
     - RECLAIM lowers the limit at once, and the RETURN waits until the used
       count is within the new limit. The models also check that the die's
       used cells stay within the quota of its leased blocks.
     - ``make model`` and ``make model-variants`` (cases M1 and P3),
       ``+test=lease`` (die's used cells checked against its leased blocks)
   * - S2
     - Only one die's ``clk_d2d`` domain is reset. Its sender has lost its
       credits, while the peer's receiver never left ready and returns none, so
       that direction stays silent and the peer grants from a stale estimate.
     - serious
     - Both senders hold zero credits while either ready is low. When both are
       high each receiver returns credits for its whole FIFO, and ready stays
       low for a link round trip after reset.
     - ``+test=reset_d2d``, ``+test=d2d``
   * - S3
     - Sign-off's shift mode holds ``scan_en`` at 1, which stops the clock at
       every gate, so no flop behind a gate is timed in shift. A 20 ps hold
       violation between two gated flops of a chain would pass both modes.
     - serious
     - The sign-off command times gated flops in shift mode on its own, and
       its check of unclocked endpoints fails a shift run in which any flop
       has no clock. Sign-off's shift mode keeps ``scan_en`` held at 1 on the
       port.
     - whole sign-off of every level (b2bd730): shift-mode setup and hold
       at SS and FF and the unclocked-endpoint check pass; the scan shift
       simulation of every chain (``check-scan-LEVEL``)
   * - S4
     - Queue 9 holds one cell when ``rst_core_n`` alone is asserted. The sweep
       clears its occupancy, and when the traffic manager later releases the
       cell the occupancy wraps to 65,535 and the pool's used count is one too
       low. Releases during the sweep were undefined.
     - serious
     - A core reset discards all buffered cells. The traffic manager releases
       no cell admitted before it, and the slice ignores releases until the
       sweep ends.
     - ``+test=reset_core``
   * - S5
     - After power-up every pool holds 0 blocks and reports 0 free cells, so
       the switch-wide estimate has no room, no die grants, and all cells are
       dropped for good.
     - serious
     - Reported free space counts the die's unleased blocks at 64 cells each,
       and the die's value is part of its estimate.
     - ``+test=d2d`` (first grants without peer reports), every run that
       starts from reset
   * - S6
     - With the release buffer at 8 and a release arriving each cycle, the
       register starvation guard forces a read of bank 0. Nothing drains that
       cycle, and the arriving release is lost.
     - serious
     - The guard holds ``adm_req_ready`` low and takes a read slot only with A1
       empty and a free buffer entry.
     - ``+test=stall`` (register access to the full bank), ``+test=regs``
   * - P5
     - A RECLAIM is handled in the cycle in which the return pointer starts the
       RETURN of the same revoke. Both lower ``B_p``, so a pool with one block
       ends at 1,023 blocks with ``reclaim_p`` set and no revoke pending.
     - serious
     - A RECLAIM handled in the cycle its pool starts a RETURN is ignored, like
       one that arrives after it.
     - ``make model`` and ``make model-variants`` (pipeline model). The bench
       has no directed case yet and reaches it only by chance in
       ``+test=lease``.
