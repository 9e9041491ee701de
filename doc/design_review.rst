========================
Runner-BPR Design Review
========================

Before any design work the plan was reviewed by engineers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported each fault with its failing case (R1 to R13). A second
reading of the plan found six more (S1 to S6), and the Murphi pipeline model
found one more, listed here under the name of its counterexample (P5). Each
case held for the plan as written. S7 to S12 were found after RTL freeze, by a
review of the landed design and its open points, and held for the frozen design.
The fixes are part of the Runner-BPR Specification and the Runner-BPR
Interface, and the layout fixes are recorded in the runs.

Testbench runs are named by their plusargs (``+test=...``). ``make model``
runs both Murphi models with every fix in, and ``make model-variants`` takes
out one fix at a time and expects the model to fail. Neither runs in CI.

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
     - ``+test=workload``, class-concentrated half (a request accepted in
       99.98% of cycles after warm-up)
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
       lease partition 24,596 and top 8,961 synthesized cells (5d45f1b)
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
   * - S7
     - All 80 pools hold two blocks and 65 cells when HIGH is set to 0 and
       FREE_LOW to 1023, so every REPORT opens a revoke that its pool cannot
       answer. One cell then leaves each pool, and the four slices send 80
       RETURNs in 93 cycles (24 within 24 cycles) while the engine takes one
       message every four. The lease station's 16-entry receive FIFO
       overflows, and 46 blocks are left revoking for good, 2,944 cells of the
       die's quota.
     - serious
     - The engine sends a REVOKE only while fewer than six blocks are
       revoking, from the REVOKE until its RETURN is taken. The FIFO then
       holds at most six RETURNs and the REPORTs that arrive meanwhile.
     - ``+test=return_burst`` (at most 6 entries, no block lost), ``make
       model`` and ``make model-variants`` (message model with the receive
       FIFO at its small size, case M8)
   * - S8
     - On the routed top, ``scan_in[30]`` into the register bay in shift mode
       read +16.4 ps of hold at FF in the flow, +6.1 ps in sign-off and
       +2.6 ps in flat timing. The route, ECO and final stages read their
       constraints before any wires existed, so the port budgets' reference
       register was picked 8.7 ps after the mean arrival at FF, and every port
       input read about 9 ps better for hold than sign-off found it. Loading
       SS and FF together moved the reference by 0.8 ps only.
     - serious
     - The top's stages read their constraints once the wires are estimated
       or extracted. The path now reads +42.8 ps in the flow, +43.3 ps in
       sign-off and +38.2 ps flat.
     - the Top ports and repair buffers record in ``runs/``, sign-off
       ``slack`` of ``bpr_top``, ``make check-flat-timing``
   * - S9
     - The top placed 13,756 cells for 8,961 synthesized, 4,410 of them repair
       buffers. About half came from the tool's default edge rule on every net
       over a hardened block, which put a repeater about every 30 um and no
       limit of the specification asks for.
     - minor
     - The top's repairs run without that rule: 2,390 buffers at placement,
       8.0% more cell area instead of 24.5%. The rest follow from the strip's
       length, as the record shows class by class with its wire length.
     - the Top ports and repair buffers record in ``runs/``
   * - S10
     - A pool of the base revision is reclaimed to ``B_p`` blocks and stands
       at ``64 * B_p`` cells under a cell of its own in every cycle. The
       RETURN that answers the RECLAIM waits for ``U_p + k <= 64 * B_p``,
       which fails while cells of the pool stand in A3 and A4, so the block
       stays reclaiming, and holds one of the six revoke places, until the
       stream stops. With such an incast on one pool of each slice, release
       1.0 kept the four pools reclaimed within their limits for all 2,664
       cycles of the case without a RETURN, and the engine sent 107 REVOKEs
       in 3,000 cycles with two places left. No cell is admitted past quota.
     - serious
     - A reclaimed pool leaves its cells in A3 and A4 out of the RETURN
       check (commit beb0a9b). After a RECLAIM every decision already uses
       the lowered limit, so those cells cannot take the pool past it. The
       four pools now return within 21 cycles and the engine sends 251
       REVOKEs in the same case. Stepping B already had the rule (F1). With
       TIMEOUT at 65,536 or more no RECLAIM is sent at all, and full pools
       hold the places as the Runner-BPR Interface states.
     - ``+test=reset_core,incast`` (fails on release 1.0),
       ``+test=stall,revoke_hold``, ``make model`` and ``make
       model-variants`` (pipeline model under a stream of the pool's cells,
       case P7); ``+test=revoke_stream`` on stepping B
   * - S11
     - The revoke pacing keeps the lease station's 16-entry receive FIFO from
       overflowing only while a REPORT waits at most 24 cycles for a free
       slot at its station, and no rule of the RTL bounds that wait. The
       slots that pass a station carry the engine's messages and the upstream
       slices' REPORTs and RETURNs, and a first count of them does not come
       under 24 cycles. A RETURN that met a full FIFO would be lost with its
       block.
     - serious
     - A station takes a message only into a FIFO that has room. Otherwise
       the message stays in its slot and comes round again five cycles
       later, and held messages are taken oldest first, so each station keeps
       its order of arrival (commit a36d85b). No receive FIFO can overflow,
       and the lease FIFO is cut to 4 entries like the slices'. The
       specification derives that held messages cannot stall the ring.
     - ``+test=d2d,ring_peak`` (FIFO peak 4, at most 5 held, order per
       sender), ``+test=return_burst``, ``make ring-bench``, ``make model``
       (message model with held messages, cases M9 to M11)
   * - S12
     - A slice's 4-entry receive FIFO overflowed in a probe before the revoke
       pacing (TIMEOUT at 1, RECLAIMs every second cycle while the slice's
       ready was held low by its ledger queue). With the pacing the probe
       peaked at 1 entry, which is not a bound.
     - minor
     - The same station rule as S11 makes an overflow impossible. The
       specification derives from the engine's send rules that at most seven
       messages can meet a full ledger queue at one slice, one short of a
       hold.
     - ``+test=reset_d2d,reset_reg,reclaim_burst`` (FIFO peak 3, none
       held), ``make ring-bench``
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

Review of stepping B
====================

The stepping-B design (section Stepping B of the Runner-BPR Specification,
with its RTL and model patches) was reviewed in the same way, by a reviewer who
had no part in it and had only the requirements and the stepping-B design (F1
to F7). Each case held for the stepping-B design as first written. The bench
cases below belong to the stepping-B bench (``eco/stepping_b/bench.patch``),
and each fails on the first stepping-B patch or on the base where its fix is
missing.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A pool holds one block and no cells, its REVOKE is handled in m + 1,
       and a cell of the pool arrives in every cycle from m + 2. The RETURN
       check counts the cells in A3 and A4, so ``0 + 2 + 64 > 64`` at every
       visit of the return pointer and the block stays. The RECLAIM then takes
       ``B_p`` to 0, and ``0 + 2 <= 0`` fails for as long as the cells keep
       coming, although the limit in force of 0 drops every one of them.
     - serious
     - The RETURN check of stepping B counts no cells in flight, in the RTL
       and the model. Every decision from m + 2 on uses the limit in force,
       which neither the RETURN nor the RECLAIM moves, so the pool stays
       within quota without them.
     - ``+test=revoke_stream``: a pool of 2 blocks and 64 cells under a cell
       of its own in every cycle returns during the stream, after its REVOKE
       and after its RECLAIM, at the pointer visit that the specification
       gives
   * - F2
     - A decrement of the selected block count ahead of the A3 subtract
       lengthens the A3 compare path (+87.8 ps at synthesis, against
       +103.5 ps in the base) and brings every input of the A3 compare
       registers into the layout ECO.
     - minor
     - The base's select between the free space with and without one block
       less is driven by ``a3_decrease | selected_lowered``, and the decrement
       is gone. The A3 compare has +117.2 ps at synthesis. The two terms are
       never set together, because a REVOKE is accepted only while its pool
       has no revoke pending.
     - assertion ``a3_lowered_once`` in every stepping-B run,
       ``+test=revoke`` (cells in A4, A3 and A2 at the REVOKE),
       ``+test=revoke_align`` (the same at a RECLAIM and at a RETURN of a
       lowered pool)
   * - F3
     - Software reads 0x801 + 2p, 0x800 + 2p and 0x801 + 2p again. A REVOKE
       handled after the first read and a RETURN after the second leave bits
       31:30 at 00 in both reads of 0x801 + 2p, while 0x800 + 2p gave
       ``B_p`` from before the RETURN, so the limit in force is taken one block
       too high.
     - minor
     - Bits 31:30 of 0x800 + 2p mirror ``revoke_pending_p`` and ``reclaim_p``
       of the same cycle, in the RTL and the model, so one read gives the
       limit in force.
     - register reads against the model in every stepping-B run, and a read of
       0x800 + 2p with the revoke pending, with it reclaimed and after the
       RETURN in ``+test=revoke``
   * - F4
     - The base's assertion that every decrease of the A3 pool reaches A3 in
       its own cycle was deleted, and nothing took its place. A RECLAIM of a
       pool whose lowering was lost would lower ``B_p`` while the cell in A3
       is decided against the old limit, and no check would fire.
     - minor
     - Assertion ``a3_decrease_is_lowered``: a decrease of the A3 pool comes
       only in a cycle in which ``selected_lowered`` is set.
     - every stepping-B run, and ``+test=revoke_align``
   * - F5
     - The design does not say which clock leaf and scan chain the new flop
       joins, although new flops must join existing leaves and chains.
     - minor
     - Section Stepping B gives the rule that the layout ECO applies: the
       leaf with the fewest sinks among those clocking the flops within 10 um,
       and the chain link that the flop lengthens least.
     - the Stepping-B ECO record in ``runs/`` with the leaf and chain position
       of each new flop, and the scan shift simulation of the stepping-B die
   * - F6
     - A REVOKE for a pool with ``B_p = 0`` makes the 10-bit decrement wrap
       to 1,023 blocks, so the pool admits against a limit of 65,472 cells
       where the model drops every cell.
     - minor
     - With the fix of F2 the free space is signed and below zero, so every
       cell is dropped, as in the model. The assertion that took
       ``B_p >= 1`` for granted is gone.
     - none. The engine revokes only a pool of two blocks or more, so no run
       of the top reaches the case.
   * - F7
     - The cost was given as one decrement and one select. That leaves out
       ``N_POOLS`` AND terms for ``lowered_next``, an ``N_POOLS``:1 select in
       A2 and the bus of ``N_POOLS`` wires from the agent to the decision
       unit.
     - minor
     - Section Stepping B lists these gates with the synthesized count:
       18,968 cells against 19,048 in the base, with the same 3,308 flops.
     - synthesis of the stepping-B slice (``make synth-bpr_slice_b``)

Review of the 1.0 GHz grade
===========================

The section "The 1.0 GHz grade" of the plan and the draft limits of its five
configurations were reviewed against the budgets, from the requirements, the
plan and release 1.1's measured figures (G1 to G5). Each case held for the
draft as written, and the locked limits of the 1.0 GHz configurations carry
the fixes. The runs below are those of release 1.2 (the Release 1.2 record and
the 1.0 GHz grade record in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The draft scaled the die's admission and release port budgets with the
       period (450 ps in, 405 ps out, 405 ps release in). The requirements
       give 500, 450 and 450 ps as absolute times, and the pins and rim
       wiring are frozen, so nothing outside gets faster with the clock; the
       die's admission input margin falls to about +16.5 ps and the flat path
       ``adm_req_data[122]`` into ``u_slice3`` to about +7.0 ps.
     - serious
     - The 1.0 GHz mode files keep the die's budgets in absolute time (500 ps
       admission in, 450 ps out, 450 ps release in, 500 ps die-to-die each
       way, 5.5 ns register port), and the partitions' budgets are derived
       from them (section The 1.0 GHz grade of the Runner-BPR Specification).
     - the 1.0 GHz mode files of every level; the die's port margins at both
       grades in the Runner-BPR Integration Notes (admission input +133.3 ps
       at 900 MHz and +25.4 ps at 1.0 GHz, flow's timer, after the hold
       buffers that flat timing asks for at these inputs); flat timing at
       1.0 GHz (``make check-flat-timing-ghz``), which on release 1.1's layout
       read +7.0 ps on ``adm_req_data[122]`` into ``u_slice3`` and on release
       1.2's reads +21.1 ps at the worst admission input
   * - G2
     - The top's drop scales with the clock: about 138.5 mW and 2.49 to 2.52%
       against 2.5% at 1.0 GHz, and the top's worst drop plus the lease
       partition's about 20 mV against 18.9 mV. The M9 straps are the die's
       frozen supply pins.
     - serious
     - An IR run of the top at 1.0 GHz with the partitions' 1.0 GHz power
       before the timing work, and the stacked drop at each partition's place
       analysed by ``scripts/stacked_drop.py`` at both grades. No grid change
       was needed, so M8 and the partitions' grids stay as in release 1.1.
     - sign-off ``ir`` of every configuration at both grades, with each
       partition counted at its own run's power of the same grade (top
       2.39% at both grades); the trial on release
       1.1's layout before the timing work (2.387%); the stacked drop of
       ``make signoff`` at both grades (worst 16.02 mV at 900 MHz and 16.71 mV
       at 1.0 GHz, at ``u_slice0`` on ``VSS``, against 18.9 mV), whose bad inputs
       ``make check-cases`` runs
   * - G3
     - The stepping-B slice shared the base's bound of the A3 compare (the
       period less the reserve), which leaves the ECO about 8 ps at 900 MHz
       and nothing at 1.0 GHz.
     - serious
     - The reserve bound is set in the base's mode files only (150 ps at
       900 MHz, 50 ps at 1.0 GHz); the stepping-B mode files time the A3
       compare against the plain period.
     - the A3 figures of the Admission loop record for both revisions at
       both grades: base +73.7 ps against 961 ps at 900 MHz and +65.7 ps
       against 950 ps at 1.0 GHz; stepping B +222.6 ps at 900 MHz and +114.6 ps at
       1.0 GHz against the plain period
   * - G4
     - The loop's budget only took the flow's loop report to zero, while flat
       timing reads the slice's adder paths up to 46 ps slower; the admission
       input stage and the partitions' period-share ports (lease broadcast
       input, reset fan-out) were not listed.
     - serious
     - The loop is budgeted at about 105 ps in the flow's routed loop report,
       and the grade record sorts release 1.1's failing paths at 1.0 GHz into
       classes, these included, with their slack before and after.
     - the 1.0 GHz grade record in ``runs/``: release 1.1's failing
       endpoints at 1.0 GHz in classes, with count and slack before and after;
       the flow's routed loop report at 1.0 GHz (+105.6 ps on the loop); flat
       timing at 1.0 GHz (+24.3 ps); the partitions' port margins at 1.0 GHz
       (lease broadcast input +52.5 ps, reset fan-out +87.4 ps)
   * - G5
     - With ``+period_ns=1.0`` ``clk_core`` and ``clk_d2d`` run at one period
       with a fixed phase, so the link FIFOs' Gray pointers, ``link_up`` and
       the credit return are exercised at one phase only; the crossings check
       is structural.
     - serious
     - The 1.0 GHz configurations run the locked bench with
       ``+period_ns=0.996``, which sweeps the phase every 250 cycles, and
       their power and IR come from that activity.
     - the bench check of every 1.0 GHz configuration, whose twelve runs
       apply 0.996 ns to ``clk_core``, and the power and IR checks on the
       workload run at that period. In release 1.2 eleven runs passed and the
       ``lease`` case was not reached at that period; since release 1.3 all
       twelve pass (H1)

Review of release 1.2
=====================

Release 1.2 was reviewed as landed: its README, the 1.0 GHz grade record,
the Release 1.2 record, the sign-off excerpts of all ten configurations, the
integration notes, the layout picture and the bench's pending list (H1 to
H4). The runs below are those of release 1.3 unless a row names another (the
Release 1.3 record in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The bench's lease case waits fixed counts of core cycles around
       register writes that take a fixed time on ``clk_reg``. At a core
       period of 1.000 ns and below (0.996 ns included) pool 3 of slice 3
       holds 251 cells against 4 blocks when ``check_over_limit`` reads it,
       so the case is not reached, although the design matches the model at
       every port. The grade's sign-off is OPEN on the bench, coverage,
       mutants and gate-level simulation.
     - serious
     - The case's waits follow events: after its fill rounds until both
       pools are full in the bench's model (at most one more REPORT round),
       and after lowering the limits until the model shows both pools
       reclaimed (at most 8 REPORT rounds), each bound with its own failure.
       The check that the case is reached is unchanged, and no other case
       changed (commit 633edc6). The bench's pending list is empty.
     - the lease case alone at core periods of 0.900 to 1.200 ns on both
       revisions, and the whole bench at 1.111 and 0.996 ns, with the old
       bench's failures beside them (record "The lease case and the core
       period" in ``runs/``); the bench, coverage, mutant and gate-level
       checks of all ten configurations in the release run
   * - H2
     - The top's flow times the die's admission and release inputs 15 ps
       early for hold, to answer a -3.6 ps miss that came from the flat
       timing check's own order, and its hold buffers cost the admission
       inputs their 1.0 GHz setup (+25.4 ps in the hand-off views).
     - serious
     - The offset and its comment are taken out of the top's flow
       constraints (commit 14e415b). The mended check shows no hold miss on
       those inputs, so no capture-side fix was needed.
     - flat timing of both revisions at both grades, both modes, SS and FF
       (``make checks`` and ``make checks-b`` in the release run), and the
       die's port margins at both grades in the integration notes (record
       "The top flow's hold offset" in ``runs/``)
   * - H3
     - The slice's static drop went from 0.20% to 0.43% at 900 MHz and
       0.48% at 1.0 GHz with the grid unchanged, unexplained.
     - moderate
     - Cause: the M4 straps lie over the rails of every 40th row, where
       pdngen places no M2 to M4 vias, so those rails are fed from the M3
       straps 10.8 um apart; the tree closed at 1.0 GHz drives about 43
       registers a leaf (20 in release 1.1), and a leaf buffer of twice the
       current sat on such a rail. No cluster of upsized or SLVT cells was
       found. The slice's grid stage completes those stacks (commit
       5f88c21), with the slice's abstract unchanged.
     - sign-off ``ir`` of the slice at both grades, ``make compare-views``
       against release 1.1, and the stacked drop at both grades in the
       release run (record "Static IR drop of the slice" in ``runs/``)
   * - H4
     - The lease partition's estimate-bank read closes at 1.0 GHz by cell
       speed on a typical-only SRAM view, not by registering the raw read
       one cycle earlier.
     - accepted, listed
     - Not changed: the margin meets the 20 ps SRAM bound, and the RTL step
       would change the lease engine's cycle timing and the protocol models.
       It stays listed as a weakness in the README.
     - the SRAM headroom of the lease partition at both grades (``make
       sram-headroom-ghz``) in the integration notes
