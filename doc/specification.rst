========================
Runner-BPR Specification
========================

Runner-BPR keeps the shared-buffer accounting for one die of our multi-die
switch. Each of the die's four buffer slices decides each cycle whether an
arriving 256-byte cell may enter its queue, and takes back one released cell.
Buffer space is counted in pools. A pool may hold as many cells as its quota
blocks allow (64 cells a block), and the lease partition moves blocks between
the pools of the four slices, so that a busy pool can grow while an idle one
shrinks. A die owns 512 blocks (32,768 cells, or 8 MiB of cell buffer), and its
blocks never leave it. The dies exchange their free space over the die-to-die
link, so each die grants with a view of the whole switch.

The switch has eight dies with four slices each, so 32 slices carry its
51.2 Tb/s, 1.6 Tb/s each. A cell is 2,048 bits, so one slice sees
781.25 M cells/s, and with 15% speedup that is 898 M decisions per second.
We therefore run ``clk_core`` at 900 MHz (1.111 ns) with one admission and one
release per slice per cycle. The block is closed in ASAP7 at the SS corner
(0.63 V, 100 C).

Ports, field layouts, port timing, register timing and what each port does
during a reset are given in the Runner-BPR Interface. This document explains
the design behind them and gives the internal cycle rules that the reference
model implements.


Levels and instances
====================

Both partitions are hardened blocks of the top. The cell counts below are
measured in the sign-off runs of the routed levels (release run of commit
5d45f1b).
Synthesized counts include the SRAM instances (and at the top the five
partition instances). Placed counts are those of sign-off's placement check.
They add tie cells, the clock trees and the buffers of timing repair, and
leave out macros, tap, fill and decap cells.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 16 16 32

   * - Level
     - Module
     - Instances
     - Synthesized cells
     - Placed cells
     - Macros
   * - slice partition
     - ``bpr_slice``
     - ``u_slice0`` to ``u_slice3``
     - 19,043
     - 21,146
     - 4 x ``fakeregfile_128x64`` (record banks), 1 x ``fakeram7_256x32`` (ledger)
   * - lease partition
     - ``bpr_lease``
     - ``u_lease``
     - 24,596
     - 26,976
     - 2 x ``fakeram_256x64`` (lease table), 4 x ``fakeram7_64x28`` (estimate banks)
   * - top
     - ``bpr_top``
     - (the die)
     - 8,961
     - 12,507
     - 2 x ``fakeregfile_64x64`` (link FIFOs)

The die places 124,067 cells (four slices, the lease partition and the top)
and 28 SRAMs, and 124,339 in stepping B, whose slice places 21,214. The top
places 40% more cells than it synthesizes, mostly repair buffers on the long
wires of the strip (2,390 of them at placement).

The plan sized the slice at 24,000 cells, the lease partition at 19,000 and the
top at 10,000. Synthesis of the slice's RTL (da1a477) gives 15,379 cells at 8
pools, 17,857 at 16 and 19,048 at 20, which is about 300 cells a pool. No
accepted pool count reaches 24,000, so we run the largest, ``N_POOLS`` = 20,
and the figures above replace the plan's. The design is neither padded nor cut
to match them.

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``bpr_ram_record``, ``bpr_ram_ledger``, ``bpr_ram_table``,
``bpr_ram_estimate``, ``bpr_ram_fifo``, ``bpr_clock_gate``, ``bpr_sync`` and
``bpr_reset_sync``. The platform's Verilog models of the two regfiles have the
wrong pins and the 64x28 has none, so we keep models of ours with the exact
pins of the LEF views. In these models read data appears after the edge that
samples the read and holds while the macro is not read, a write changes only
its masked bits, and a read of an address written at the same edge returns
the old data.

The shared sizes live in the package ``bpr_pkg``.

=================  =========  ==============================================
Name               Value      Meaning
=================  =========  ==============================================
``N_POOLS``        20         pools per slice (8 to 20 accepted)
``N_QUEUES``       512        queues per slice (9-bit queue number)
``N_BLOCKS``       512        quota blocks per die (9-bit block number)
``BLOCK_CELLS``    64         cells per block
``N_DIES``         8          dies in the switch
``N_SLICES``       4          slices per die
``TAG_W``          26         admission tag width
``RING_W``         42         ring message width
``REC_W``          64         queue record width
=================  =========  ==============================================

Throughput stays at one admission and one release per slice per cycle at any
``N_POOLS``.


Admission
=========

Decision
--------

Each slice keeps, for each pool p below ``N_POOLS``:

* ``B_p``, the blocks held (10 bits, 0 to 512), giving the limit
  ``L_p = 64 * B_p``,
* ``U_p``, the cells used (16 bits),
* ``revoke_pending_p`` with ``revoke_block_p``, one outstanding revoke, and
  ``reclaim_p``, set when that revoke became a RECLAIM.

Free space is ``free_p = L_p - U_p``, a signed value that can go negative
after a RECLAIM. Each of the 512 queues has a record holding its occupancy,
peak occupancy, a signed threshold shift (-8 to 7) and a drop count.

A cell for queue q and pool p is admitted when ``free >= 1`` and
``occupancy < T``, where ``T = free << shift`` for a shift of 0 or more and
``T = free >> -shift`` for a negative shift. The compare is done at full width
without saturation. For example, with 100 free cells a queue with shift -1 is
admitted while it holds fewer than 50 cells, and with shift 2 while it holds
fewer than 400. A cell whose pool number is ``N_POOLS`` or more is dropped.

An admit adds one to ``U_p`` and to the occupancy (saturating at 65,535) and
sets the peak to the larger of peak and new occupancy. A drop adds one to the
queue's drop count (saturating at 2^28 - 1), also for an out-of-range pool.

Pipeline
--------

An admission accepted in cycle n0 passes five stages, each one cycle.

=====  ========  ===========================================================
Stage  Cycle     Work
=====  ========  ===========================================================
A1     n0 + 1    request registered, bank read issued
A2     n0 + 2    read data merged with in-flight operations of the queue and
                 with a buffered release of the queue, which the admission
                 takes out of the coalescing buffer
A3     n0 + 3    precompute of the compare
A4     n0 + 4    decision, pool counters updated at the end of the cycle
A5     n0 + 5    response registered at the port, record write issued
=====  ========  ===========================================================

Responses leave in order, one for each accepted request. The requirement
allows 8 cycles, so one more stage can be added if placement needs it.

What a decision sees
--------------------

The decision of one cell must be seen by the next, so A4 closes a one-cycle
loop through the pool counters, and for back-to-back cells of one queue
through the occupancy. Increases of free space may arrive one cycle late,
which can only make a decision more cautious. Decreases of a limit must not
be late, otherwise a cell could be admitted against the old limit.

A decision in cycle c uses ``B_p`` and ``U_p`` as registered in cycle c - 1,
less the limit decreases decided in c - 1 and the cell admitted to p in c - 1.
Grants and releases applied at the end of c - 1 are not yet seen. The table
gives, for each event, the first A4 cycle whose decision sees it.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Event
     - Changes
     - First decision that sees it
   * - admission decided in cycle c and admitted
     - ``U_p + 1``
     - c + 1
   * - GRANT popped by the lease agent in cycle m
     - ``B_p + 1``
     - m + 3
   * - RECLAIM popped in cycle m and accepted
     - ``B_p - 1``
     - m + 2
   * - RETURN started in cycle c (no reclaim)
     - ``B_p - 1``
     - c + 1
   * - REVOKE popped in cycle m and accepted (stepping B only)
     - limit - 64
     - m + 2

How releases reach the used count and the occupancy that an admission sees is
given in the Runner-BPR Interface, section Release.

The loop
--------

As first written, A4 did pool select, subtract, shift, compare and counter
update in one cycle. In the restructured version A2 loads the selected pool's
counters from their next-state values, A3 computes the compare for both
outcomes of the decision now in A4 (same pool or not, same queue or not,
admitted or not) and applies the limit decreases decided in its own cycle, and
A4 only selects. The compare shifts the occupancy instead of the free space,
which gives the same result for every operand and takes the shifter off the
counter path. Both versions give identical port traces. The slack of the loop
before and after each step is recorded in the Admission loop record. At the
last step (da1a477) the slice meets placed timing at SS with +22.6 ps, the
loop has +93.2 ps and the A3 compare +223.6 ps.


Record banks
============

The 512 records of a slice sit in four two-port 128x64 banks. Queue q lives at
address ``q[8:2]`` of bank ``q[1:0] ^ q[3:2] ^ q[5:4] ^ q[7:6] ^ {1'b0, q[8]}``.
Since the bank is ``q[1:0]`` folded with bits of the address, each queue still
has a slot of its own.

The folding matters for the usual queue numbering of port times 8 plus class.
Under ``q[1:0]`` alone all queues of class 0 fall in bank 0, while with the
folded index ports 0 to 7 of class 0 land in banks 0, 2, 1, 3, 2, 0, 3 and 1,
and each class spreads its 64 queues 16 to a bank.

Each bank has a five-stage operation pipeline of its own, with the same stage
names as the admission. An operation is an admission, a drained release or a
register read or write of a record. An operation reads in A1 and writes at
A5, so two operations that won the read port in different cycles never meet on
the write port. Each operation sees the earlier operations of the same queue
in its bank pipeline by forwarding, not stale data from the bank.

The A1 slot of a bank goes, in this order, to the admission accepted in the
previous cycle, to a register operation whose starvation guard is active, to
the oldest buffered release of the bank, and to a waiting register operation.

Forwarding and the merge rules of the coalescing buffer give the operations of
one queue a single order. An admission comes after every release of its queue
sampled up to its acceptance cycle and before any later one. The reference
model uses only that order, not the buffer's internals.


Releases and the coalescing buffer
==================================

A release frees one to four cells of a queue and is never refused. A release
sampled in cycle r is registered in cycle r + 1. At the end of r + 1 its count
is taken from ``U_p`` (only for a pool below ``N_POOLS``) and the release is
put into the 8-entry coalescing buffer, where it is visible from cycle r + 2.
An entry holds a queue number and a 16-bit count, which saturates at 65,535.

* A release is added to the valid entry of its queue, unless that entry leaves
  the buffer in the same cycle, taken by an admission's A2 lookup or drained.
  It then takes a new entry, the lowest that is free or leaves in that cycle.
* In each cycle, for each bank whose A1 slot goes to a release (see above), the
  oldest entry of that bank that no A2 lookup takes leaves the buffer and
  enters A1 as a release operation. "Oldest" is the order in which the entries
  were created.
* A release operation sets the occupancy to ``max(0, occupancy - count)`` in
  its A4 and writes it at its A5.
* An admission takes a buffered entry of its queue in A2 and applies the
  count before its own decision.

Why 6 and 8 entries
-------------------

``adm_req_ready`` must come from a flop, because the path from ``rel_valid`` at
the north pins to ``adm_req_ready`` at the south pins would have only about 180
ps. The flop closes the port when 6 entries are in use. The worst case is all
releases and admissions going to distinct queues of one bank. When the last
admission is accepted, at most 5 entries are in use. That admission and the
one before it hold the bank's read port for two more cycles, in which nothing
drains and two releases arrive, so the buffer reaches 7. The register
starvation guard may take one more read slot, which gives 8. No release is
ever lost, and a ninth entry would never be used.

Register access to records
--------------------------

A register read or write of a record waits for an A1 slot of its bank, which it
gets only when no admission and no buffered release of that bank wants it, so
it normally waits for a quiet bank. Its wait is counted from the cycle after
the request, in cycles after the clear sweep only. After 16 such cycles the
starvation guard becomes active. The guard holds ``adm_req_ready`` low, and
the operation then takes the first A1 slot of its bank with no admission in it
and fewer than 8 entries in the buffer, ahead of a drain. The guard ends when
the operation enters A1. Its response timing is given in the Runner-BPR
Interface, section Register timing.

Note that a register operation can still wait for as long as releases keep
the buffer full in its bank. That wait ends as soon as the release traffic
leaves one slot.

Throughput bound
----------------

Each bank has one read port, so the admissions and the drains of one bank
share one slot per cycle. A release costs a slot unless it merges into a
buffered entry or is taken by an admission of its queue. Over any long
interval, for each bank b,

   (admissions to bank b) + (releases to bank b that cost a slot) <= cycles.

When this is violated the buffer fills and ``adm_req_ready`` falls for the
whole slice, not only for bank b. In steady state each admitted cell is
released, so with all traffic on distinct queues of one bank and k cells per
release, the admission rate a obeys ``a + a / k <= 1``, that is
``a <= k / (k + 1)``. Single-cell releases give at most 0.5 admissions per
cycle (450 M cells/s, 58% of the line rate), and releases of four cells give
0.8. Uniform and class-concentrated traffic put a quarter of the load on each
bank on average. At full load (a request and a single-cell release in every
cycle) they keep ``adm_req_ready`` at 1 in at least 99.9% of cycles. Random
runs of one bank now and then fill the buffer to 6 entries and close the port.
The 898 M decisions per second need 99.83% at 900 MHz.


Clear sweep after a core reset
==============================

The SRAMs keep their contents through a reset, so each core reset is
followed by a clear sweep. Let cycle s be the first cycle in which a
partition's ``rst_core_n`` input is 1 after being 0. The sweep runs in cycles
s to s + 255.

* The record banks are written with zeros at address ``cycle - s`` in cycles
  s to s + 127, all four banks in parallel, straight through their write
  ports.
* The ledger is written with zeros at word ``cycle - s`` in cycles s to
  s + 255.
* The lease table (both macros in parallel) is written free in s to s + 255,
  and the estimate banks are written with zeros at addresses 0 to 63 in s to
  s + 63.

From cycle s + 256 the slices may raise ``adm_req_ready``, take releases and
ring messages, and their REPORT timers and return pointers read 0. The lease
partition uses the same s. It takes ring messages and flits from s + 256, and
its d2d report timer reads 0 in s + 256. Register accesses to records, the
ledger and the lease table wait until s + 256, and to the estimate banks until
s + 64, so a register read during the sweep returns the cleared value.

A core reset discards all cells buffered before it. The traffic manager
never releases a cell admitted before the reset, and the slice ignores each
release sampled before s + 256.


Lease protocol
==============

Messages and ownership
----------------------

Five messages run on the ring. A slice sends REPORT (the free level of one
pool) and RETURN (a block given back). The lease engine sends GRANT, REVOKE
(give a block back when you can) and RECLAIM (give it back now).

A block is always in exactly one place: the engine's free list, one slice's
ledger, or one message in flight. At most one revoke is outstanding per pool,
and only a RETURN puts a block back on the free list. Per die, the cells used
in all pools never exceed 64 times the blocks that are not on the free list.

A slice answers a REVOKE with a RETURN once the pool can spare the block. A
revoke that stays unanswered for TIMEOUT cycles becomes a RECLAIM. The slice
lowers the pool's limit at once, even if free space goes negative, and admits
nothing more to the pool until its used count has fallen within the new
limit. Only then does it send the RETURN. The block therefore comes back only
once its cells have left the buffer, and the engine never grants a block whose
cells are still stored.

A RETURN and a RECLAIM can cross on the ring. For example, slice 1 sends
RETURN(b) two cycles before the engine's timer for b expires. The RETURN needs
four hops to the lease and the RECLAIM one hop to slice 1. The slice no longer
has b pending, so it ignores the RECLAIM, and the engine frees b on the RETURN.
A RECLAIM handled in the very cycle in which its pool starts the RETURN is
ignored too, because otherwise both would lower ``B_p`` and the pool would lose
a second block.

Lease agent in the slice
------------------------

The agent keeps the slice's ledger in a 256x32 single-port SRAM, one 16-bit
half per block (word ``b[8:1]``, half ``b[0]``). Each ledger update is a
read-modify-write queued in a 4-entry ledger queue. The update at the head
reads in one cycle and writes in the next, so updates take two cycles each,
back to back. An update leaves the ledger queue in its read cycle. In a cycle
with both, a message's update is queued ahead of a RETURN's. Nothing in the
admission path reads the ledger.

``ring_rx_ready`` is a flop, and is 1 in cycle c when the sweep has ended, no
message was popped in cycle c - 1 and the ledger queue holds at most two
updates at the start of c. A message popped in cycle m is handled in m + 1.

* GRANT(b, p) with p below ``N_POOLS`` adds one to ``B_p`` at the end of
  m + 1 and marks b held in the ledger.
* REVOKE(b, p) with p below ``N_POOLS`` and no revoke pending sets
  ``revoke_pending_p`` and ``revoke_block_p = b`` at the end of m + 1 and marks
  b revoking.
* RECLAIM(b, p) with ``revoke_pending_p`` set, ``revoke_block_p = b``,
  ``reclaim_p`` clear and no RETURN of pool p starting in m + 1 lowers ``B_p``
  by one, decided in m + 1, sets ``reclaim_p`` and marks b reclaiming. Any
  other RECLAIM is ignored.
* A GRANT or REVOKE that does not fit these rules, and a message of any other
  kind, adds one to the slice's error count (0xC04) and is otherwise ignored.

A return pointer visits one pool per cycle. It is 0 in cycle s + 256 and steps
through 0 to ``N_POOLS - 1`` every cycle from then on. In cycle c it starts a
RETURN for the pool p it visits when ``revoke_pending_p`` is set, the agent's
transmit register is empty in c, the ledger queue has a free entry after the
update of a message handled in c, counting a RECLAIM of that pool that the
RETURN makes ignored, and one of these holds:

* without a reclaim, ``free_p - k >= 64``, where ``free_p`` uses the values of
  cycle c and k counts the admissions of pool p in A3 and A4 in cycle c. Then
  ``B_p`` drops by one, decided in cycle c.
* with ``reclaim_p`` set, ``U_p <= 64 * B_p`` (the limit is already
  lowered, and ``B_p`` does not change).

At the end of c, ``revoke_pending_p`` and ``reclaim_p`` clear, the transmit
register takes RETURN(b, p) and the ledger entry of b is cleared. The k term
matters without a reclaim because the cell in A4 is decided against the old
limit. For example, with pool p at limit 128, used 64 and a cell of p in A3 and
in A4, the slice waits, since both cells could be admitted and 66 cells would
stand on 64 of quota. After a RECLAIM there is no such cell. The RECLAIM lowers
``B_p`` in its handling cycle m + 1, in which it also reaches A3, and the
RETURN starts in m + 2 at the earliest, so every cell then in A3 or A4 is
decided against the lowered limit and cannot take ``U_p`` past it. A pool that
stands exactly at its lowered limit under a cell of its own in every cycle
therefore gives its block back at once. A GRANT handled in c for the pool of a
starting RETURN also applies, so ``B_p`` is unchanged.

A 5-bit REPORT timer is 0 in cycle s + 256 and every 32 cycles after. Each time
it is 0 a REPORT falls due for the pool at the report pointer. The REPORT is
loaded in the first cycle, that one or later, in which the transmit register
is empty and no RETURN starts. It carries the pool's ``free_p`` and ``B_p`` of
the loading cycle, and the pointer then steps. A REPORT still waiting when the
next one falls due is not duplicated. Each pool therefore reports every 32 x
``N_POOLS`` cycles (640 at 20 pools).

The transmit register drives ``ring_tx_valid`` and ``ring_tx_msg`` from flops
and is loaded only in a cycle in which ``ring_tx_valid`` is 0. A message
accepted in cycle c leaves the register empty in c + 1, so no RETURN or REPORT
decision depends on ``ring_tx_ready`` in its own cycle, and the slice sends at
most one message every second cycle.

Ring
----

The ring is slotted and unidirectional, with five stations in the top and one
message a slot. Station 0 is the lease partition and station i + 1 is slice i.
Its order is lease, slice 1, slice 3, slice 2, slice 0 and back to the lease.
The slices stand west to east in the order 0 to 3, so a plain order would give
one hop from slice 3 back to the lease across four partitions. The folded
order keeps each hop within two partitions (about 210 um).

Each station has an output slot register, a 2-entry transmit FIFO and a
4-entry receive FIFO. In each cycle the incoming slot is the previous station's
output register. A valid message addressed to the station is taken off into
the receive FIFO, and the slot becomes free, unless the station must hold it
(below). A free slot takes the head of the transmit FIFO, and the result is
registered as the output slot. ``ring_tx_ready`` is a flop that is 1 when the
transmit FIFO will have a free entry. The receive FIFO head drives
``ring_rx_valid`` and ``ring_rx_msg`` from its registers, and is popped when
``ring_rx_ready`` is 1.

A station holds a message for it when its receive FIFO was full at the start of
the cycle (a pop in that cycle frees the entry for the next one), or when an
older message for it is still held. A held message stays in its slot and
passes on. The ring is five slot registers long and no other station takes the
message off, so it is back in exactly five cycles. Each station counts the
cycles modulo five (its phase) and keeps the phases of its held messages in
the order in which they first arrived. It takes a message when the FIFO was
not full and either nothing is held or the slot's phase is that of the oldest
held message, and it holds every other message for it, adding a new one at
the end. For example, with the FIFO full, message A arrives in phase 2 and B in
phase 4, and both are held. If the FIFO has room when B comes round again, B
still waits, A is taken in phase 2 and B in phase 4 of the next round. A
station therefore hands its messages to its partition in the order in which
they first reached it, which for each sender is the order of sending, and no
receive FIFO can overflow. At most five messages are held on the whole ring,
one a slot, and a message in a slot that is held blocks the stations it
passes from sending in that slot.

A message loaded into a partition's transmit register at the end of cycle c
shows ``ring_tx_valid`` in c + 1, is in the station's transmit FIFO in c + 2,
and can ride the slot registered at the end of c + 2. Each hop adds one cycle,
and a message pushed into a receive FIFO at the end of cycle d shows
``ring_rx_valid`` in d + 1. Slice 1 is one hop from the lease and four hops
back to it, slice 0 the other way round.

Lease engine
------------

The lease table holds 512 entries in two 256x64 single-port macros (block b
in macro ``b[8]`` at address ``b[7:0]``). An entry holds the block's state
(free, leased, revoking), its slice and pool, and a link to the previous block
of the same slice and pool, so the blocks of each (slice, pool) form a list
whose head is the newest grant. Beside the table the engine keeps, for each of
the 4 x ``N_POOLS`` (slice, pool) pairs, the last reported free level, the list
head, and the state of its revoke (outstanding, block, reclaimed, start time).
It also keeps a 512-bit free map, ``free_count`` (512 after reset),
``held_count`` per slice, and a free-running 16-bit cycle counter ``now``.

The engine handles one message at a time. Its ``ring_rx_ready`` is a flop,
1 in cycle c when the sweep has ended and the engine is idle. A message popped
in cycle m is handled in m + 1 to m + 3. Its source station gives the slice
s = src - 1.

REPORT from slice s for pool p, with value v and block count B:

* m + 1: if s and p are valid, the reported level of (s, p) takes v at the end
  of m + 1 and the table entry at the list head is read (also when the list is
  empty). The four estimate banks are read at ``{0, p}``.
* m + 2: the four estimate banks are read at ``{1, p}``.
* m + 3: the engine decides, with ``F_own(p)`` the sum of the four slices'
  reported levels for p plus ``64 * free_count``, and ``estimate(p)`` equal to
  ``F_own(p)`` plus the valid peer entries of pool p read in m + 1 and m + 2
  (the entry of this die is skipped).

The decision is one of three.

* GRANT when ``v < LOW``, ``free_count > 0``, ``held_count[s] < 256`` and
  ``estimate(p) >= RESERVE``. The lowest free block b is taken, and at the end
  of m + 3 the free map, ``free_count`` and ``held_count[s]`` are updated,
  table entry b becomes leased with the old head as its link, b becomes the
  head, and the transmit register takes GRANT(b, p) to station s + 1.
* Otherwise REVOKE when ``v >= HIGH``, ``B >= 2``, ``free_count < FREE_LOW``,
  no revoke is outstanding for (s, p), the list is not empty and fewer than six
  blocks are revoking (section Revoke pacing). The head
  block b is taken, the head becomes its link (read in m + 1), entry b becomes
  revoking with link valid and link 0, the revoke state records b and
  ``now``, and the transmit register takes REVOKE(b, p).
* Otherwise, and for a REPORT with an invalid source or a pool at or above
  ``N_POOLS``, nothing is sent and nothing is counted.

RETURN(b, p) from slice s reads table entry b in m + 1. At m + 3, if the entry
is revoking for slice s and pool p, it becomes free (a freed entry reads 0), b
goes back on the free map, ``free_count`` rises and ``held_count[s]`` falls,
and if b is the recorded revoke of (s, p) that revoke ends. Otherwise, and for a RETURN from
an invalid source or a message of any kind but REPORT and RETURN, the lease
error count (0x811) rises by one at m + 3.

If a message must be sent at m + 3 and the transmit register cannot be loaded,
the engine waits and loads it in the first cycle it can. Its table and state
updates still happen at the end of m + 3. The engine is idle from the cycle
after the load, or from m + 4. All its messages share one transmit register,
which can be loaded when it is empty or its message is accepted in that cycle.
In the RTL the pair registers take the decision at the end of m + 4 behind a
bypass, which no port can tell from m + 3.

A reclaim scan walks the (slice, pool) pairs (index ``s * N_POOLS + p``), one
step in each cycle in which the engine is idle. A revoke is overdue once its
age, the cycles since the decision that sent it, is at least TIMEOUT, and only
while TIMEOUT is below 65,536. The engine keeps the age in 16 bits
(``(now - start) mod 2^16``), and it counts for each pair, up to 3, the cycles
after the decision in which the low 15 bits of ``now`` are 0, in a phase that
also marks the revoke reclaimed. A count of 3, or a count of 2 with a 16-bit
age below 32,768, means that the age has passed 65,535, so a revoke stays
overdue however long the scan takes to come back to it. At a pair whose revoke is outstanding, not yet reclaimed and overdue, the
scan loads RECLAIM(b, p) to station s + 1 and marks the revoke reclaimed,
provided the transmit register can be loaded and no message was loaded in the
previous cycle. Otherwise the scan waits at that pair. The scan is at pair 0 in
s + 256 and takes no step during the sweep. With TIMEOUT at 65,535, for
example, a revoke is reclaimed at the scan's first visit after its age reaches
65,535, which is within one round of the scan (80 idle cycles at ``N_POOLS`` =
20).

The engine uses the table macro of the list head in m + 1 of each REPORT with
a valid source and pool, the macro of b in m + 1 of each RETURN, and the macro
of the granted, revoked or freed block at m + 3. It uses all four estimate
banks in m + 1 and m + 2 of every REPORT. Register reads of the table and the
estimates wait for these cycles to pass.

The policy thresholds are registers (Runner-BPR Interface, Lease partition
registers), and a write acts from the cycle after the request reaches the
partition. With the defaults a pool with less than one block free is granted a
block, and a pool with at least four blocks free that holds at least two gives
one back while the die has fewer than 32 free blocks. A slice holds at most 256
blocks, so ``B_p`` always fits the 9-bit block field of a REPORT. Note that a
pool gains at most one block per report period, 64 cells every 640 cycles, so
traffic after a reset needs a short warm-up before pools have their quota.

Revoke pacing
-------------

The engine paces its revokes. It counts the blocks that are revoking, from the
decision that revokes a block to the decision that takes its RETURN, through a
RECLAIM too, and it sends a REVOKE only while fewer than six are revoking. A
REPORT that finds six is handled like one whose pool does not qualify, and the
pool is looked at again at its next REPORT.

A revoke holds its place until the lease takes its RETURN. Without a RECLAIM
that is until the pool can spare the block. After a RECLAIM it is until the
pool's used count is within the lowered limit (section Lease agent in the
slice), so the place is held only while the pool still stores more cells than
its quota and admits none. A pool under an incast, which stands at its limit
with a cell of its own in every cycle, then returns within three rounds of the
return pointer (``3 * N_POOLS`` cycles) once it is within its lowered limit,
since at a visit the transmit register may hold a REPORT or the RETURN of the
pool visited before.

With TIMEOUT at 65,536 or more no revoke ever becomes a RECLAIM. A revoked pool that is kept full by its
traffic then holds its place for as long as that lasts. In the base revision
that is until its free space, less its cells in A3 and A4, reaches 64, which
an incast never lets happen. In stepping B the revoke lowers the pool's limit
at once, so admissions stop one block short of the old limit and releases alone
bring the pool to where it can return, but a full pool with no releases holds
its place too. Six such pools stop every REVOKE on the die, so such a TIMEOUT
gives up rebalancing under overload.

The limit of six was first set for the lease station's receive FIFO, which had
to hold every RETURN that could reach it. The stations now hold messages on
the ring instead (section Ring), and the limit bounds the RETURNs in flight and
so the bursts that wait on the ring.

Receive FIFO bounds
-------------------

No receive FIFO holds more than its four entries, because a station takes a
message only into a FIFO that was not full at the start of the cycle. Every
other message for it is held in its slot and comes round again, so none is
lost, and the oldest-first rule keeps each station's order of arrival. The rest
of this section shows that holding cannot stall the ring for good and states
how much waits.

A slice pops its FIFO head in every second cycle in which its ledger queue
holds at most two updates. The queue completes one update every two cycles on
its own. Each popped message adds at most one update and each RETURN start
adds one, and a slice has at most six RETURNs to start (one for each of its
open revokes). The queue therefore falls to two updates or fewer within
``2 * (4 - 2 + 6) = 16`` cycles of any start, and after that the slice pops a
message every second cycle. The engine sends to one slice at most one GRANT or
REVOKE for each REPORT of that slice, one every 32 cycles, and one RECLAIM for
each open revoke, at most six, with at least one cycle between two RECLAIMs. So
within those 16 cycles at most six RECLAIMs and one or two other messages
arrive for one slice, and from then on they arrive no faster than the slice
pops. The messages for a slice drain without any help from the ring.

The lease engine pops whenever it is idle, at least once in every four cycles
while a message waits, unless its transmit register is full. That register
drains into the lease station's transmit FIFO, and that FIFO into any free slot
at the lease station. A slot that arrives at the lease station carries either a
message for the lease or one held for a slice. Every message that the lease
takes off frees its slot, so whenever the engine has popped, the oldest message
held for it is taken within five cycles and the slot carries the head of the
transmit FIFO. Messages held for a slice free their slots as that slice drains,
which needs nothing from the lease. No wait on either side depends on itself,
so the ring cannot deadlock.

The lease receives only REPORTs and RETURNs. Each slice loads at most one
REPORT in each 32-cycle period of its timer (a REPORT still waiting when the
next falls due is merged with it), the four timers run in phase, and at most
six RETURNs are ever in flight. The worst case for the lease is therefore the
six RETURNs arriving back to back together with the four REPORTs of one
period. The engine takes one message every four cycles, so up to
``6 + 4 - 1 = 9`` messages wait at once, four of them in the FIFO and the rest
held on the ring or queued in the slices' transmit FIFOs, and the last of them
is taken within about ``4 * 10 = 40`` cycles of the first arrival.

The bench case ``ring_peak`` drives this case at every offset of the burst
within the REPORT period. The case ``return_burst`` opens six revokes and frees
their pools within 20 cycles, and ``reclaim_burst`` sends six RECLAIMs to one
slice while its ledger queue is busy. Their figures are in section
Verification.

Free-space estimate and the die-to-die link
-------------------------------------------

The free space a die reports, ``F_own(p)``, counts the free cells of pool p in
its four slices and the die's unleased blocks (64 cells each), and the die
includes its own value in the switch-wide estimate. This is what lets a switch
start. After power-up each pool holds 0 blocks and reports 0 free cells, but
``F_own(p)`` is 64 x 512 = 32,768 on every die, so the first grants pass the
estimate check. The same rule lets a die grant to a pool that is full on all
dies while unleased blocks remain.

Peer reports are stored in four 64x28 banks, peer die d and pool p at bank
``d[1:0]``, address ``{d[2], p}``. A flit popped from the gateway waits in a
holding register (``gw_rx_ready`` is 1 when it is empty) until it is written
into its bank, in the first cycle in which the engine does not read the banks.
Only REPORT flits from another die are written. Any other flit is dropped and
counted in the lease error count. A flit written up to cycle m is seen by a
REPORT popped in m.

``die_id`` enters the lease partition through a register, so a new value acts
there one cycle later, on the die field of the flits, the own-die filter and
the estimate entry that is skipped.

A 6-bit timer is 0 in cycle s + 256 and every 64 cycles after. When it is 0 and
``gw_tx_valid`` is 0, the flit for the pool at the d2d report pointer is loaded
with its ``F_own`` of that cycle, and the pointer steps through 0 to
``N_POOLS - 1``. If ``gw_tx_valid`` is 1 the report is skipped and the pointer
keeps its pool for the next period. Each pool is reported every 64 x
``N_POOLS`` cycles (1,280 at 20 pools) while the link keeps up, so the estimate
lags by about 1.4 us plus the link latency. Reports are periodic, so a lost
one is replaced by the next.

Protocol models
---------------

The protocol was model-checked in Murphi before the lease RTL was written
(Lease protocol models), and the models follow the design since. Both run at
two slices, two blocks and two pools and check ownership, data, order,
deadlock and that every revoke completes. The message model holds the lease
engine, the slices and a ring of three slots whose stations hold a message for
a full receive FIFO of one entry. A message taken off frees its slot to the
station that took it. The model also checks that every message is delivered
and that the engine never waits for its transmit register while its receive
FIFO is full, so held messages cannot stall the ring (203,793 states in each
revision, 1,091,439 with two revokes open and 1,962,532 with two REPORTs of a
slice in flight). The pipeline model holds one slice cycle by cycle from A3 to
the pool counters and the lease agent (41,700 states in the base, 32,820 in
stepping B). Under a stream of a reclaimed pool's own cells it checks that the
pool gives its block back, which the RETURN rule from before S10 fails.
``make model`` runs them all in about six minutes on two threads, and
``make model-variants`` takes out one fix at a time and expects a failure. The
pipeline model found the RECLAIM that yields to a RETURN of its cycle (above),
and with the station from before the held messages and without the revoke
limit, the message model overflows the lease receive FIFO. A first form of
the ring model let a freed slot go to any station and found a deadlock that
the RTL cannot reach, which is why the model has the rule above. The models
leave out the lease policy and estimate, ring latency, the FIFOs' real sizes,
the record banks and coalescing buffer, reset, register accesses and error
counts.


Top
===

Register port and broadcast chain
---------------------------------

The register port sits in the east bay and uses a four-phase handshake on
``clk_reg``. On the ``clk_reg`` side the four request pins are registered in
every cycle. The registered request passes two ``clk_core`` flops, and when it
is high and the core side is neither busy nor done, the core side captures
write, address and data (held steady by the handshake) and drives a one-cycle
request from its issue register. It issues nothing while it sees the
``clk_reg`` reset, which reaches it through the ``clk_reg`` synchronizer, the
plain flop after it and two ``clk_core`` flops.

The request runs west through one register stage per channel. If the issue
register holds it in cycle c0, stage B0 in the east bay feeds slice 3 in
c0 + 1, B1 feeds slice 2 in c0 + 2, B2 slice 1 in c0 + 3, B3 slice 0 in
c0 + 4, and B4 the lease partition in c0 + 5. Responses return east through an
OR chain of registers: the lease response goes to R4, R4 or slice 0 to R3,
R3 or slice 1 to R2, R2 or slice 2 to R1, R1 or slice 3 to R0, and the port
reads R0. Targets 5 to 15 are answered by the port itself in c0 + 1, and a
write of ``die_id`` takes effect at the end of c0. A partition that is not
addressed keeps its response at 0.

On the response the core side stores the data, sets done and clears busy.
Done passes a two-flop synchronizer into ``clk_reg``, and the next edge raises
``reg_ack`` and loads the data into ``reg_rdata``. Done clears once the synchronized
request is low. The address and data buses cross without synchronizers
because the handshake holds them steady. The core side takes a response only
while it is busy.

A core reset clears busy but leaves done, the stored data and the request's
synchronizer as they are, and done still clears when the request falls. The
``clk_reg`` side may already be acknowledging an access that was answered
before the reset, so that access keeps its data and is not issued again. An
access not yet answered is issued again after the reset, and its answer is the
only one that the host sees. Both sides therefore agree on every access.

A reset of ``clk_reg`` alone must not let a late response answer a new
request. An access that is in flight while the core side sees that reset runs
to its end (a write takes effect), its response is dropped, and the port
issues no new request until that response has come back.

Die-to-die gateway
------------------

The gateway in the west bay holds two 64-entry two-clock FIFOs on
``bpr_ram_fifo``, TX (core writes, link reads) and RX (link writes, core
reads), with Gray pointers crossing through ``bpr_sync``. Each half of both
FIFOs runs only while neither domain is in reset, because a reset of one side
alone would leave the pointers out of step. For example, a write pointer of 0
against a read pointer of 37 reads as 91 words. The core half is active while
the core reset is released and the plain flop after the ``rst_d2d_n``
synchronizer, passed through two ``clk_core`` flops, is released, and the link
half likewise. The core side shows ``gw_tx_ready`` only while it is active and
the TX FIFO, as it sees it, is not full.

The four link inputs pass one pin flop each, so that the 500 ps outside the
pins meets no logic. The TX FIFO's head is fetched one cycle ahead into the
macro's output register. Credits count free entries of the receiver's RX
FIFO. A link is up when this die's receiver is ready and the registered ready
of the peer is 1. While it is down, the sender holds zero credits, the
receiver discards arriving flits and owes the peer 64 credits, and the core
side flushes the RX FIFO by moving its read pointer to the write pointer. The
flush needs no reset across the crossing, and the hold-off of the receiver's
ready leaves time for it. When the link comes up each receiver returns 64
credits, one a cycle. The exact rules are in the Runner-BPR Interface, section
Die-to-die link.

This covers a reset of one die alone. Its receiver drops ready, so the peer's
sender clears its credits, and the peer's receiver, seeing the link down,
discards arriving flits and flushes its RX FIFO. When both readies are high
again, each side returns credits for its whole FIFO to the other, and both
directions restart, although the die that was reset had lost its credit count.


Clocks, resets and modes
========================

Clocks
------

==============  ==========  ======================  ============================
Clock           Period      Setup / hold margin     Drives
==============  ==========  ======================  ============================
``clk_core``    1.111 ns    33 / 10 ps              slices, lease partition,
                                                    ring, core side of the
                                                    gateway and register port
``clk_d2d``     1.000 ns    30 / 10 ps              link side of the gateway
``clk_reg``     10.0 ns     300 / 10 ps             register port handshake
==============  ==========  ======================  ============================

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
each period. The crossings are the register port (request and done through
``bpr_sync``, buses held by the handshake), the gateway FIFO pointers, the
cross-synchronized resets of the gateway and register port, ``link_up`` into
the core, and the shift-mode reset bypass.

Resets
------

Each clock has an active-low reset pin (``rst_core_n``, ``rst_d2d_n``,
``rst_reg_n``), released through a two-flop ``bpr_reset_sync``. Its assertion
is asynchronous at the synchronizer only. All other flops use a synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset. For the link
and the register port, one more plain flop follows the synchronizer. For the
core, two more plain flops pipeline the synchronized reset. The second of them
is copied for each site it feeds (each slice, the lease partition, each
station and broadcast stage, the register port and the gateway), so that
layout can place each copy beside its loads. In simulation the partitions
therefore see ``rst_core_n`` low from the second rising edge of ``clk_core``
after the pin falls, and cycle s of the sweep starts at the fourth rising edge
after the pin rises. In silicon the synchronizer can add one edge. The
reference model holds the same flop chain.

A reset of each domain alone does this.

* ``rst_core_n`` resets both partitions and the top's core logic, and the
  clear sweep follows. Cells in flight or buffered are discarded, all blocks
  return to the free list, and the registers return to their defaults,
  ``die_id`` included. The link goes down, and the register port holds a
  request until the core is out of reset, or acknowledges it with its data
  if it was answered before the reset.
* ``rst_d2d_n`` resets the link side of the gateway and both FIFOs. The link
  goes down and comes back as described above. The core keeps running, the
  lease skips its d2d reports while the gateway holds a flit, and the stored
  peer estimates keep their last values.
* ``rst_reg_n`` resets the ``clk_reg`` side of the register port. The core
  keeps running and finishes an access in flight as described above.

What each port does during and after each reset is in the Runner-BPR
Interface, section Resets.

Modes
-----

=======  =================================  ===========  =============
Mode     Clocks                             ``scan_en``  ``test_mode``
=======  =================================  ===========  =============
func     as above                           0            0
shift    all three at 10 ns (100 MHz)       1            1
=======  =================================  ===========  =============

``test_mode`` is static. In shift it gives the tester direct control of the
synchronized resets, because ``bpr_reset_sync`` passes the pin straight
through. ASAP7 clock gates pass no clock edge in static timing when their test
enable is held at 1, so a case value on ``scan_en`` would leave all flops
behind a gate untimed. The flow's constraints therefore leave ``scan_en`` and
``test_mode`` free, and the top's flow budgets them and the scan ports at the
10 ns shift clock.

Only sign-off's mode files set case values. In func they hold ``scan_en`` and
``test_mode`` at 0 and false-path ``scan_in`` and ``scan_out``, which no flop
uses while ``scan_en`` is 0. In shift they hold ``scan_en`` and ``test_mode``
at 1. The sign-off command times the flops behind a clock gate whose test
enable is held at 1 on its own, and its check of unconstrained and unclocked
endpoints fails on any register without a clock, so a shift run in which a
gated flop has no clock fails. Both partitions pass setup and hold in shift
mode at SS and FF, and that check, in their whole sign-off runs (commit
f90cfd0).

Scan and clock gating
---------------------

All flops are scan flops except the six reset-synchronizer flops, whose
asynchronous assertion needs ``DFFASRHQNx1``. The scan target check excludes
them by name. Chains never cross a clock domain, so no lockup latch is needed,
no chain ends on the first stage of a synchronizer, and chains stay under
1,500 flops. Each partition declares six chains in its RTL, and the top adds
four of its own, which gives 34 top scan ports.

=================  ======  ======  ================================
Level              Flops   Chains  Flops a chain
=================  ======  ======  ================================
slice              3,308   6       548 to 552
lease partition    5,830   6       970 to 972
top, ``clk_core``  2,640   2       1,320
top, ``clk_d2d``   220     1       220
top, ``clk_reg``   85      1       85
=================  ======  ======  ================================

The top's two core chains are the tightest, with 180 flops of room each, so
new top logic on ``clk_core`` may need a third chain.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``bpr_clock_gate`` with
the test enable tied to ``scan_en``. Each SRAM clock pin is gated by its
access enables, and larger groups of flops with a common enable are gated too.


Floorplan
=========

The die is a 6:1 strip between the ingress pipelines (south) and the traffic
manager (north). From west to east it holds the gateway bay, the lease
partition, the four slices in order 0 to 3 and the register bay. Each slice is
placed over its ingress port, with its admission pins on its south edge
and its release pins on its north edge, so cells flow north through it.

::

   west                              north: release                             east
   +-----+--------+-+--------+-+--------+-+--------+-+--------+-----+
   | gw  | lease  |c| slice0 |c| slice1 |c| slice2 |c| slice3 | reg |
   | bay |        | |        | |        | |        | |        | bay |
   +-----+--------+-+--------+-+--------+-+--------+-+--------+-----+
   d2d pins                        south: admission                 register pins

Sizes
-----

Each partition's outline holds its synthesized cells and macros (LEF areas) at
52% utilization. The bays (30 um gateway, 12 um register), the four channels
(8 um) and the rims (6 um south and north) are fixed, so a partition height h
gives a strip length of ``74 + A / h`` um and a height of ``h + 12`` um, with A
the sum of the partition areas at 52%. Setting the length to six times the
height gives ``6 h^2 - 2 h - A = 0``.

We set h when the partitions were first synthesized at 20 pools, with 3,891
um2 in a slice (7bdb608) and 5,211 um2 in the lease partition. That gives
A = 4 x 7,482 + 10,021 = 39,949 um2 and h = 81.8 um, so the partitions are
82 um tall (81.81 um in whole rows). The areas have grown since, to 4,002.5 um2
(da1a477) and 5,278.5 um2 (8c9d59e), for which the equation gives 82.8 um. We
kept 81.81 um, because the top sets the strip's height to a sixth of its length
and the rims take the difference (8.1 and 7.0 um instead of 6, within the 5 to
10 um allowed).

The outline report of each level's floorplan stage gives these sizes (commit
b2bd730). A rim is measured from the core's edge to the partitions.

=====================  ==================  ====================================
Item                   Size                Note
=====================  ==================  ====================================
strip                  588.5 x 98.0 um     6.00 : 1
slice                  96.44 x 81.81 um    52.0% at the floorplan
lease partition        126.85 x 81.81 um   52.0% at the floorplan
gateway bay            30.1 um             both FIFOs, link logic
register bay           12.0 um             register port, B0, slice 3 station
channels               8.10 to 8.37 um     at most 10 um
rims                   8.1 and 7.0 um      south and north, at most 10 um
=====================  ==================  ====================================

The partitions stand on a grid of 0.432 um, which puts the channel east of the
lease partition at 8.37 um and the three between the slices at 8.10 um.

The stacked record pair (2 x 33.6 = 67.2 um) leaves 6.8 um above and below it
inside the slice's 80.73 um core. The ledger (42 um) cannot stand on the same
edge, which would need 109.2 um, so it stands outboard of the east pair. The
macro columns take 29.1 um of the slice's width (three columns of 8.36 um and
the 4 um channel), which leaves about 66 um for the decision unit and the
rest.

Macro placement and orientation
-------------------------------

Each of our five macro types has its signal pins on its west edge (M4) in R0.
Each macro has a placement keep-out of 1 um, except on the side of the ledger's
4 um channel, which is left to routing and hold buffers.

* In a slice the record banks stand in two stacked pairs at the west and east
  edges with their pins facing inward. The east pair is R0 and the west pair is
  mirrored (MY). The decision unit sits between them.
* The ledger stands outboard of the east pair, at the east edge next to the
  slice's ring station, in R0. A channel of 4 um between it and the pair
  carries its pins and their hold buffers.
* In the lease partition the two table macros stand side by side in the
  north-west, mirrored so their pins face the engine to the east. The four
  estimate banks stand in a column south of them, in R0, with their pins facing
  west to the gateway.
* In the gateway bay both FIFOs stand in one column, mirrored so their pins
  face east towards the lease partition's gateway pins across a 6 um channel.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 10

   * - Edge
     - Pins
     - Count
     - Layer
   * - south
     - admission, each slice's under it
     - 280
     - M5
   * - north
     - release, each slice's over it, with ``clk_core`` and ``rst_core_n`` at the middle
     - 70
     - M5
   * - west
     - die-to-die link, ``clk_d2d`` and ``rst_d2d_n``
     - 136
     - M4
   * - east
     - register port, ``clk_reg``, ``rst_reg_n``, scan and test
     - 155
     - M4

A slice spreads its admission and release pins between its record pairs on its
south and north edges and puts its clock pin at the middle of its north edge.
Its ring pins stand on its east edge above the ledger, and its register,
scan, reset and ``slice_id`` pins on the same edge below it. The lease
partition puts its gateway pins on its west edge.

Channels and layers
-------------------

The placer is free to put a ring station or broadcast stage anywhere along
the path that it cuts, since it is one register stage on a path of one pitch
or two. Most settle in the channel east of their partition. The lease and
slice 3 stations settle in the rims, where their ring wire comes out about the
same (14,200 against 13,900 um by channel positions), and fencing them into
their channels made timing worse (the Top ports and repair buffers record in
``runs/``). The rims carry the port buffers and, along the north, the clock
trunk. The ring hops are then at most two slice
pitches long (about 210 um, for example the lease station to slice 1's) and
each broadcast stage covers one pitch (about 105 um), both one register to the
next within a cycle.

Partitions route on M1 to M5 (signals on M2 to M5) and the top on M1 to M7.
Top signals cross the partitions on M6 and M7, and M8 and M9 carry only power.
The SRAMs block M1 to M4, so a partition's M5 and the top's M6 and M7 pass
over them.


Clock plan
==========

``clk_core`` enters at the middle of the north edge. A trunk on M6, which is
horizontal in ASAP7, runs along the north rim with double width and spacing
and no power strap on its tracks. Short vertical M7 drops tap each partition's
clock pin at the middle of its north edge, each channel and both bays. The
trunk reaches 266 um west and 288 um east of the pin. The top's tree is
balanced against each partition's insertion delay from its timing view. SRAM
clock pins join the register tree through their clock gates, not a separate
macro tree, so their latency matches the flops that launch into them.
``clk_d2d`` enters at the west edge and ``clk_reg`` at the east edge, each with
a local tree in its bay.

Stepping B freezes the tree, so the leaf buffers near the decision unit keep
room for about 20 more sinks.


Power plan
==========

The partitions have rails on M1 and M2 and straps on M3 to M5, with their
supply pins on M5. The SRAM supply pins are on M4, so the partition's M5 straps
cross each macro. The top joins the partitions with M6 and M7 straps and
carries a mesh on M8 and M9. The bumps form a checkerboard of VDD and VSS on a
20 um grid, so each rail has its own lattice at a 40 um pitch, and each 16 um
pad feeds the M9 straps under its whole area.

The M4 straps of a partition lie exactly over the two rails of every 40th
row, and there pdngen places only the M4 to M5 via at each M5 strap, so such
a rail is fed from the M3 straps alone, 10.8 um apart. The slice's grid stage
completes those stacks with the M2 and M3 vias of pdngen's own stacks and
their M3 pad, because the slice's leaf clock buffers, which drive about 43
registers each since the layout was closed at 1.0 GHz, set its worst drop on
such a rail (0.48% at 1.0 GHz before, 0.24% after). The lease partition keeps
the plain grid, where the worst drop is 0.32%. The record "Static IR drop of
the slice" in ``runs/`` has the figures.

Static IR drop may reach 3% of 0.63 V per rail (18.9 mV). Since the drop of a
partition adds to the drop of the top grid feeding it, we share it out as
0.5% (3.15 mV) inside each partition and 2.5% (15.75 mV) in the top grid. The
top gets the larger share because its current travels furthest.

Each SRAM is counted at 3 mW, except the 64x28 banks at 1.5 mW. Sign-off adds
this to the power in the SRAMs' Liberty views, whose clock pins alone count
about 2.4 mW each at 900 MHz. By our estimate a slice pitch then draws about
24 mW at the requirement's figure (15 mW in its five SRAMs and about 9 mW of
logic) and about 46 mW as sign-off counts it, with nine SRAM clock pins. That
is why each SRAM clock pin is gated by its access enables.


Timing budgets
==============

The time left inside the die for each port follows from its clock, the delay
outside and the setup uncertainty.

======================  ==========  =========  ============  ===========
Interface               Period ns   Outside    Uncertainty   Inside ns
======================  ==========  =========  ============  ===========
admission in (south)    1.111       0.500      0.033         0.578
admission out (south)   1.111       0.450      0.033         0.628
release in (north)      1.111       0.450      0.033         0.628
die-to-die in and out   1.000       0.500      0.030         0.470
register in and out     10.0        5.5        0.300         4.2
scan in and out         10.0        3.0        0.300         6.7
======================  ==========  =========  ============  ===========

Partition outputs come straight from flops, so the top's channel stages
can be budgeted. SLVT cells may be at most 25% of the cells, and LVT is
free. Each timing exception has a written reason in the constraints.

The 1.0 GHz grade
-----------------

The same layout is signed off at a second grade, with ``clk_core`` at
1.000 ns and 30 / 10 ps of setup and hold uncertainty. ``clk_d2d``,
``clk_reg`` and the shift mode are unchanged. The die's port budgets are
absolute, because the pins and the rim wiring are frozen and the neighbours'
delays do not shrink with our clock, so the time inside the die shrinks by
the whole 111 ps.

======================  ==========  =========  ============  ===========
Interface               Period ns   Outside    Uncertainty   Inside ns
======================  ==========  =========  ============  ===========
admission in (south)    1.000       0.500      0.030         0.470
admission out (south)   1.000       0.450      0.030         0.520
release in (north)      1.000       0.450      0.030         0.520
die-to-die in and out   1.000       0.500      0.030         0.470
register in and out     10.0        5.5        0.300         4.2
scan in and out         10.0        3.0        0.300         6.7
======================  ==========  =========  ============  ===========

The period-dependent bounds of the constraints follow the grade as below.
There is no multicycle path at either grade.

=========================================  ==============  ==============
Bound                                      900 MHz         1.0 GHz
=========================================  ==============  ==============
partition channel stage (40% of period)    444 ps          400 ps
partition scan ports in functional mode    444 ps          400 ps
core and link crossings (min of periods)   1.000 ns        1.000 ns
core and register crossings                1.111 ns        1.000 ns
core reset pin to its synchronizer         1.111 ns        1.000 ns
A3 compare, base revision                  961 ps          950 ps
A3 compare, stepping B                     1.111 ns        1.000 ns
=========================================  ==============  ==============

The partitions' channel stages take 40% of the period on each side of a
channel, so a channel of two stages keeps 20% of the period for the top's
wire and buffers at both grades. The crossing bounds keep a crossing's data
within one period of the faster clock, so a Gray pointer or a held bus is
stable before the synchronized control that qualifies it. The A3 reserve
holds room for the stepping-B subtract in the base only. At 900 MHz it is
150 ps, and at 1.0 GHz 50 ps, three times what the first form of the ECO
cost at synthesis (15.7 ps). Stepping B itself times A3 against the plain
period.

The layout is closed once, at 1.0 GHz, whose functional mode is harder than
the 900 MHz one on every path, and signed off at both grades. The 1.0 GHz
configurations run the bench at a core period of 0.996 ns, so that
``clk_core`` sweeps its phase against the 1.000 ns ``clk_d2d`` every 250
cycles and the gateway's crossings are exercised at every phase.

In release 1.2 the bench's ``lease`` case was not reached at that period. It
counted its waits in core cycles, while its register writes take a fixed time
on ``clk_reg``, so where the writes ended in the REPORT round followed the
clock ratio. A pool's REVOKE goes out only at its own REPORT and only while
fewer than six blocks are revoking, and at 1.000 ns and below pool 3 of slice
3 found its place one REPORT after the case read it. Since release 1.3 the
case waits for events: after its fill rounds until both pools are full in the
bench's model (at most one more REPORT round), and after lowering the limits
until the model shows both pools reclaimed (at most 8 REPORT rounds), each
bound with its own failure. It reaches its condition at every core period
from 0.90 to 1.20 ns on both revisions, and the whole bench passes at 1.111
and 0.996 ns. The record "The lease case and the core period" in ``runs/``
has the runs.

Timing margins after routing
----------------------------

A partition is timed alone with its ports at their budgets, but its copies at
the top are also timed flat, with the top's clock tree in front of them and the
flow's timer, which takes gate inputs that carry one signal as switching
together. On the routed die of commit f90cfd0 that timer read a ripple-carry
path of a slice's lease agent 46 ps slower than in the slice alone (-12.1 ps
flat against +33.9 ps). After detailed routing each partition therefore passes
an ECO stage that repairs on extracted wires to the setup slack that its
settings give. The slice asks for 50 ps, a little more than the 46 ps seen.
The lease partition asks for none, because flat timing reads none of its paths
worse than the worst slice path, which meets. Hold keeps the 5 ps that the
routing stage gives. These runs are in the Flat timing record in ``runs/``.

The top repairs hold on its global routes to 5 ps, and then passes an ECO stage
of its own that repairs on extracted wires to 10 ps of hold. Each of these
stages reads its constraints only once the wires are estimated or extracted,
because the port budgets' reference register is picked when they are read.
Read before the wires, it stood 8.7 ps after the mean arrival at FF, and the
flow read every port input about 9 ps better for hold than sign-off did. The
register bay's own clock arrives within a few ps of the mean (3.7 to 5.4 ps
before it at FF), since the tree balances each region to the latest partition
within 10 ps. The 43 ps once quoted for the bay was the whole hold window of
flat timing, derates included. The Top ports and repair buffers record in
``runs/`` has the figures.

Flat timing refers the die's ports to the register that the constraints'
``at_mean_arrival`` takes for the mean clock arrival over every register of the
die, the partitions' included. The check reads the parasitics before the
constraints, for the same reason as the top's flow. Read the other way, on
the build of commit 6400328, it took the read clock of the gateway's receive
register file, which arrives 13.9 ps before the register that it takes on
the routed wires, and read the admission inputs into the slices at -3.6 ps
of hold. Release 1.2 answered that with a 15 ps hold offset on the die's
admission and release inputs in the top's flow, whose buffers cost those
inputs 26.6 ps of setup at 1.0 GHz in flat timing. The top's flow has no such
offset since release 1.3, and no input of the die is timed early for hold. A
hold miss that flat timing shows on an input is fixed at the capture side, on
the branch that only the failing endpoint uses, as "How are hold violations
fixed with delay cells, and where should they go?" (PnR Interview Handbook,
Technical Explanation) describes. The record "The top flow's hold offset" in
``runs/`` has the runs.

Hold near the loop
------------------

The decision unit's flops launch to each other through short paths, so hold
fixing there can eat the loop's setup slack. We fix hold at the capture side,
on the branch that only the failing endpoint uses, as "How are hold violations
fixed with delay cells, and where should they go?" (PnR Interview Handbook,
Technical Explanation) describes. Each hold fix is judged in one session with
the slow and fast corners of both modes loaded, as "Hold fails in 3 of 12
corners while setup is tight in 2 others" (PnR Interview Handbook, Technical
Explanation) describes. An endpoint whose slow-corner setup slack is smaller
than the delay its hold needs is a clock conflict, and goes to the tree, not to
another buffer.


Stepping B
==========

The stepping-B lease protocol awaits approval from the peer-die team, so the
base revision ships without it and both revisions are delivered. In stepping B
a pool gives up the cells of a revoked block as soon as the REVOKE arrives.
While ``revoke_pending_p`` is set and ``reclaim_p`` is clear, the admit
decision of pool p uses the limit ``64 * (B_p - 1)``, which we call the limit
in force. Both bits are the lease agent's existing revoke state (section Lease
agent in the slice), so no pool state is added.

For example, a pool that holds 2 blocks and 40 cells admits 24 more cells once
its REVOKE is handled, not 88. Had it held 100 cells, it would admit nothing
until releases take it below 64.

When the limit moves
--------------------

A REVOKE popped in cycle m is handled in m + 1, which sets
``revoke_pending_p`` at the end of that cycle. The lowering is a limit decrease
decided in m + 1, so the A3 precompute of m + 1 takes it, and the decision in
m + 2 is the first against the lower limit, as for any other decrease.

A RECLAIM or a RETURN that lowers ``B_p`` ends the lowering in the same cycle,
so the limit in force stays where the REVOKE put it and does not drop twice. In
the table of section What a decision sees, the RECLAIM and RETURN rows then
change ``B_p`` but not the limit in force, and the REVOKE is the only decrease
that reaches A3 late. A RETURN after a RECLAIM changes neither.

Entry point in A3
-----------------

The lowering enters where the base already takes a late decrease. A3 computes
the free space for both outcomes of the decision in A4 twice, from the
selected limit and from one block less (``free_if_admitted_less`` and
``free_if_dropped_less``), and in the base ``a3_decrease`` picks the second
pair when a decrease of the A3 pool is decided in A3's own cycle. Stepping B
drives that select with ``a3_decrease | selected_lowered``. The subtract, the
compare and the A4 select stay as they are, and the only new input to the cone
of the A3 compare registers is one OR2 of two flop outputs.

``selected_lowered`` is the pool's lowering, ``revoke_pending & ~reclaim`` in
its next-state value (``lowered_next`` from the agent). A2 picks it together
with ``B`` and ``U`` and registers it with them. A REVOKE handled in A3's own
cycle comes through ``a3_decrease`` instead, which the agent flags at the pop
when the REVOKE's pool matches the pool in A2 (``revoke_a3``). RECLAIM and
RETURN no longer drive ``a3_decrease``, because they leave the limit in force
where it is. The two terms are never set in one cycle. A REVOKE is accepted
only while its pool has no revoke pending, so ``selected_lowered`` is clear
for a cell of that pool in the handling cycle.

The table gives what A3 sees for a cell of pool p, by the stage the cell is in
during the cycle h in which a message for p is handled. B is ``B_p`` before
the message, and the RECLAIM or RETURN is that of a lowered pool. Every cell
is decided against the limit in force of section When the limit moves.

.. list-table::
   :header-rows: 1
   :widths: 24 14 36 26

   * - Message handled in h
     - Cell in h
     - A3 sees
     - Decided against
   * - REVOKE
     - A4
     - nothing new, the cell is decided in h
     - ``64 * B``
   * - REVOKE
     - A3
     - ``B`` with ``a3_decrease`` set
     - ``64 * (B - 1)``
   * - REVOKE
     - A2
     - ``B`` with ``selected_lowered`` set
     - ``64 * (B - 1)``
   * - RECLAIM or RETURN
     - A4 or A3
     - ``B`` with one of the two terms set
     - ``64 * (B - 1)``
   * - RECLAIM or RETURN
     - A2
     - ``B - 1`` with neither term set
     - ``64 * (B - 1)``

Assertions in the decision unit check that the two terms are never set
together, that ``a3_decrease`` is exactly a REVOKE of the A3 pool, and that
every decrease of the A3 pool, which is a RECLAIM or a RETURN, comes in a cycle
in which ``selected_lowered`` is set.

A REVOKE for a pool that holds no block, which the engine never sends, gives a
limit in force of -64 cells. The one-block-less pair is signed, so its free
space is negative and every cell of the pool is dropped, as in the reference
model.

The lowering costs ``N_POOLS`` AND terms for ``lowered_next`` in the agent, a
bus of ``N_POOLS`` wires from the agent to the decision unit, a one-bit
``N_POOLS``:1 select in A2 beside those of ``B`` and ``U``, one flop and the
OR2. In the agent ``revoke_a3`` takes the place of ``reclaim_a3``, while
``return_lowers_a3`` and the in-flight count of the RETURN check go, so the
slice keeps its 3,308 flops. The pool register read takes two more bits
(section Registers). Synthesis gives 18,968 cells for the stepping-B slice
against 19,048 for the base. The new gates are a few tens of cells, about as
many as the in-flight count saved, and the rest of the difference comes from
synthesis choices elsewhere in the slice. On the synthesized netlists the A3
compare has +117.2 ps of slack, against +103.5 ps in the base.

RETURN under stepping B
-----------------------

Under stepping B the RETURN check counts no cells in flight. Without a reclaim
the pool under the return pointer starts its RETURN in cycle c when
``U_p <= 64 * (B_p - 1)``, which is ``free_p >= 64``, and with ``reclaim_p``
set when ``U_p <= 64 * B_p``, both with the values of cycle c. The other
conditions are those of section Lease agent in the slice.

The base needs the k term for a RETURN without a reclaim, because the cell in
A4 is decided against the limit from before the RETURN. In stepping B the check for a RETURN in c is made in
c - 1 and needs the revoke pending at the end of c - 1, so the REVOKE was
handled in c - 1 or earlier. Every decision from c on therefore uses the limit
in force, and the decision of c - 1 is already counted in ``U_p``. Neither the
RETURN nor a RECLAIM moves the limit in force, so a pool that fits under it at
the check stays within ``64 * B_p`` afterwards.

With k, a pool that sees a cell of its own at every visit of the pointer would
keep its block. Take a pool of 2 blocks and 64 cells whose REVOKE is
handled in m + 1, with a cell of the pool in every cycle from then on. Every
cell from m + 2 on is dropped, yet ``64 + 2 + 64 > 128`` at each visit, and
after the RECLAIM ``64 + 2 <= 64`` fails for as long as the cells keep coming.
Without k the block goes back at the first visit after m + 1.

The check does not ask for 64 cells below the lowered limit
(``free_p >= 128``). The RETURN takes the lowering with it, so the pool only
has to fit under the limit that already stands, and a pool of one block could
otherwise never return before its RECLAIM. A pool at 64 cells on 2 blocks, for
example, returns at once and keeps its 64 cells on the remaining block.

Registers
---------

Stepping B mirrors ``revoke_pending_p`` and ``reclaim_p`` into bits 31:30 of
each pool's block register, so that one read gives ``B_p`` and the lowering of
the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Address [11:0]
     - Content under stepping B
   * - 0x800 + 2p
     - [31] ``revoke_pending_p``, [30] ``reclaim_p``, [9:0] ``B_p``, which
       counts the revoked block until its RETURN or RECLAIM
   * - 0x801 + 2p
     - [31] ``revoke_pending_p``, [30] ``reclaim_p``, [15:0] ``U_p``, as in the
       base

The limit in force is ``64 * (B_p - 1)`` while bits 31:30 of 0x800 + 2p read
10, and ``64 * B_p`` otherwise. Each read returns the values of the cycle in
which the request reaches the slice. Software written for the base that takes
the whole word of 0x800 + 2p as ``B_p`` must mask it to bits 9:0. REPORTs carry
``B_p`` and the free space against ``64 * B_p``, as in the base.

Reserves and the ECO
--------------------

The change is a patch of the slice RTL and of the reference model in
``eco/stepping_b``. ``make stepping-b-sources`` applies the RTL, model and
bench patches in that order to a copy of the sources and stops at the first
patch that does not apply in full. For the ECO the base keeps these reserves:

* the A3 compare registers are held to the period less 150 ps in the
  functional constraints, so that synthesis and repair leave that slack,
* the placement near the decision unit keeps room for about 300 cells,
* the clock leaves there keep room for about 20 more sinks.

The clock tree, macros, pins and partition outlines are frozen. The ECO adds or
moves at most 300 cells per slice master, and new flops join existing clock
leaves and scan chains. It adds ``u_decision.selected_lowered`` and
``u_lease_agent.revoke_a3`` and removes ``u_lease_agent.reclaim_a3`` and
``u_lease_agent.return_lowers_a3``, whose chains close around them. Each new
flop joins the clock leaf with the fewest sinks among those that clock the
flops within 10 um of it and come from the same root or clock gate, so no clock
cell is added or moved. In its scan chain it goes between the two neighbouring
flops whose link it lengthens least. The layout ECO makes these choices on the
frozen database, and its run record gives the leaf and the chain position of
each new flop. Its sign-off configurations carry the same limits, a frozen
table and a goal of 300 on cells added plus cells moved.

Testing
-------

The runs of the base testbench pass on stepping B against its model, but only
the lease run reaches a decision that the lowering changes. Stepping B
therefore adds its own cases, in a patch of the testbench that the build
applies with the others. Each asserts its own outcome from the table of
section Entry point in A3, not only the model's port trace.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Run
     - Test
     - Content
   * - ``+test=workload +high=64 +free_low=1023``
     - ``workload``
     - the sustained workload with revokes pending
   * - ``+test=revoke,revoke_align``
     - ``revoke``
     - the bit set by a REVOKE and cleared by the RETURN and by the RECLAIM,
       the first decision against the lower limit in m + 2, one read of
       0x800 + 2p giving ``B_p`` with both bits
   * -
     - ``revoke_align``
     - a REVOKE, a RECLAIM and a RETURN of a lowered pool with its cells in A4,
       A3 and A2
   * - ``+test=revoke_stream,reset_revoke``
     - ``revoke_stream``
     - a lowered pool under a cell of its own in every cycle returns during
       the stream, before and after a RECLAIM
   * -
     - ``reset_revoke``
     - each reset alone in mid-traffic with revoke-pending bits set, and an
       access in the first cycle after it

The stepping-B configurations run these three beside the base's six runs.

Verification
============

The self-checking top-level testbench runs the design beside the reference
model and compares every output port in every cycle of its clock. Its own
checks (one response per admission five cycles later, no release lost,
credits, the handshake) do not rest on the model. Runs are chosen by plusargs.
A run can chain tests (``+test=return_burst,lease``), and a test can carry its
own seed (``mixed:23``) where the others take ``+seed``. Between two tests the
clocks stop, and the next test starts them again with the design in reset and
the testbench cleared, so it gives the same port traces and figures as in a
run of its own. A chain stops at its first failing test, and each test has its
own 60 us watchdog, which ``revoke_hold`` extends by TIMEOUT core cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Content
   * - ``workload``
     - one admission and one release per slice per cycle, uniform queues and
       then one class, measuring the admit rate and latency
   * - ``stall``
     - admissions and releases to distinct queues of one bank, a register
       access to that bank with the buffer full, and releases that repeat the
       queue of the entry just draining
   * - ``regs``
     - reset values, read-only registers, record accesses under traffic, the
       starvation guard, and back-to-back dropped admissions of one queue in
       each bank
   * - ``limits``
     - counters and fields at their limits, every shift, out-of-range pools
   * - ``return_burst``
     - a revoke open on every pool of every slice while each pool has 63 cells
       free, one short of the block it must return, then one release per pool,
       after which the RETURNs of all four slices reach the lease station
       within a few tens of cycles. TIMEOUT is 0x10000, and no pool may be
       reclaimed
   * - ``lease``
     - grant, revoke, return and reclaim churn with TIMEOUT of 2 to 20 cycles,
       and a reclaimed pool over its lowered limit
   * - ``d2d``
     - first grants without peer reports, peer reports, flits that must not be
       stored, credit bursts and a peer that drops its ready
   * - ``reset_core``, ``reset_d2d``, ``reset_reg``
     - each reset alone in mid-traffic, with an access in the first cycle after
       it ends. ``reset_core`` also sweeps a 6-cycle core reset, one core cycle
       at a time, across a register read from its issue until after its
       acknowledge, and checks one acknowledge per request, the value from
       before or after the reset, and the next read's own answer
   * - ``mixed``
     - random phases of all of the above, with seeds 11 and 23
   * - ``boundary``
     - pools filled to exactly one free cell and to 64 free cells at a revoke,
       a pool past 2,048 cells and past 32 blocks, releases from empty pools,
       grants at the reserve and one above it
   * - ``incast``
     - pool 3 of every slice kept full by a cell in every cycle while it is
       revoked and reclaimed, and pool 9 of every slice needing a block while
       the die has none free. Each reclaimed pool must return within
       ``3 * N_POOLS`` cycles of standing within its lowered limit, and pool
       9 must be served while the streams run
   * - ``revoke_hold``
     - six full pools revoked with TIMEOUT at 65,535 hold every revoke place,
       each is reclaimed between 65,535 and ``65,535 + 4 * 4 * N_POOLS``
       cycles after its revoke, and no REVOKE is sent until their cells leave
   * - ``ring_peak``
     - six RETURNs from all four slices within three cycles, at each of the 32
       offsets from the REPORTs that fall due together, with every sender's
       order checked at the lease
   * - ``reclaim_burst``
     - six RECLAIMs two cycles apart to one slice (TIMEOUT at 1) while its
       RETURNs fill the ledger queue

Sign-off allows twelve runs. The base configurations run every test alone but
``reset_d2d,reset_reg``, which share a run, and ``mixed`` as ``mixed:11`` and
``mixed:23``, and the four cases above are chained behind ``stall``, ``d2d``,
``reset_core`` and ``reset_reg``. The stepping-B configurations chain
``stall,regs`` and ``d2d,reset_core,reset_d2d,reset_reg`` to make room for
their own three runs (section Stepping B), and chain the four cases behind
``mixed:11``, ``mixed:23`` and their own runs. Separate runs go side by side,
so the mutant runs take less time than with long chains.

A unit bench of the ring (``make ring-bench``, run in CI) wires five stations
as at the top and drives them with random senders and with receivers that
stall for up to 400 cycles. It checks that every message arrives once, in
order for each sender and in order of first arrival at each station, that no
receive FIFO passes four entries, and each take and hold against the rule
cycle by cycle. Its four seeds send about 30,000 messages each and hold five
messages on the ring at once at every station.

The figures of the ring cases (base and stepping B alike, release run of
commit c7f2dc8):

=====================================  ======================================
Case and figure                        Value
=====================================  ======================================
``ring_peak``: lease FIFO peak         4 entries
``ring_peak``: held at the lease       at most 5 at once, 126 holds in all
``ring_peak``: longest hold            15 cycles (burst offset 2)
``ring_peak``: RETURN to the lease     at most 36 cycles
``reclaim_burst``: slice FIFO peak     3 entries, ledger queue 3, none held
``return_burst``: lease FIFO peak      4 entries
=====================================  ======================================

``reclaim_burst`` cannot make a slice station hold a message. That needs eight
messages for one slice within about 15 cycles while its ledger queue is full,
and the engine's rules give at most seven: six RECLAIMs and one GRANT or
REVOKE for a REPORT of that slice. The slices' hold logic is therefore
exercised only by the ring's unit bench, and the lease station's by
``ring_peak``, ``return_burst`` and ``lease``.

All runs pass from random starts and from all ones. Only the first test of a
chained run starts from random data. The later ones start from the data that
the test before left, under a reset. In the workload run each slice accepts a
request in 99.98% of its cycles after warm-up, with a latency of 5 cycles.
Line coverage of the die is 99.3% and branch coverage 98.2% (release run of
commit 96b6635, both revisions). The Runner-BPR Design Review lists which run covers which finding.

Sign-off draws its mutants per level. In the release run of commit 96b6635
the bench catches 28 of 30 in the slice (18 of 20 in control logic), 27 of 30
in the lease partition (19 of 20) and 27 of 30 at the top (20 of 20) at
900 MHz, and at the 1.0 GHz grade's 0.996 ns 27 of 30 in the slice (18 of
20), with the other levels as at 900 MHz. The survivors of these and earlier
draws are known. No port can show the first ones below, and the others need a
coincidence in the design that the bench cannot steer, or a test that the
bench does not have yet:

* the ledger sweep's reset term, since every reset is followed by a sweep that
  writes the same word before any read reaches the port;
* the starvation guard's ``~guard`` term in the register slot, since a full
  buffer under the guard always sits in the waiting access's own bank;
* the constant of ``free_cells > 0``, whose mutant reads ``free >= 0`` and
  differs only at free = 0, where the threshold compare fails anyway;
* bit 23 of the 32-bit dropped-cells counter, which needs 2^23 drops;
* bit 5 of the limit in the admitted outcome's lowered free space
  (``free_if_admitted_less``), which is always 0 since the limit is a whole
  number of blocks. Its mutant raises the lowered limit by 32 cells, so it
  admits a cell that the design drops only while a pool with a decrease
  pending stands within 32 cells of its lowered limit, behind an admitted
  cell, with the threshold otherwise met. At 900 MHz the lease case's first churn phase brings that
  about (a mismatch on ``adm_rsp_admit`` at core cycle 3,565). At the
  1.0 GHz grade's 0.996 ns none of the twelve runs shows a difference at a
  port, so this mutant survives at that grade only;
* the A1 pool register loaded without an accepted request, since a later valid
  bit gates every use;
* the lease engine's ``apply_revoke`` term of ``reclaimed`` (before release
  1.4), which is always 0 when a revoke is applied, and the one-cycle reset
  value of ``tx_loaded_q``, which the sweep hides;
* the write enable pin of the gateway's transmit FIFO macro held at 1, because
  the write clock only pulses with the write enable or with ``scan_en``, which
  stays at 0 in operation and shifts the scan chains in the netlist;
* reclaim-scan terms of one (slice, pool) pair, such as a bit of its revoke
  start time, and the bypass of a revoke's start time in the cycle after its
  decision. They need the scan pointer on that pair in one particular cycle;
* the scan's view of one pair's reclaimed state (the ``reclaimed`` bit before
  release 1.4, the high bit of the pair's revoke phase since). Its mutant
  sends the pair's RECLAIM again one scan round later if the pool is still
  over its lowered limit, and the slice ignores that RECLAIM without counting
  it, so only the ring's timing changes;
* the revoke phase of one pair other than the six that ``revoke_hold`` holds
  (pools 14 and 15 of slices 0 to 2): a phase bit stuck, or bit 15 of the
  pair's start inverted in the advance. These show only in a revoke of that
  pair held past 32,768 cycles. The bench has no such test for the other 74
  pairs, since six revokes at a time would take 13 more holds of 65,536
  cycles, beyond the bench's time budget. The third phase (three passes
  without a visit of the scan) is reached by no test at all;
* the push terms of the lease receive FIFO from its seventh entry up, in the
  16-entry FIFO of release 1.0, which the return burst filled to 6;
* the top bit of the message kind in entry 3 of a slice receive FIFO as the
  entries shift (release 1.1). A slice's FIFO holds at most three messages in
  the full design (``reclaim_burst``), so its fourth entry is never read;
* the middle bit of the message kind in entry 1 of a slice receive FIFO as it
  moves to the head. The lease sends at most one message in two cycles and the
  slice pops at most one in two, so the FIFO holds a second message only while
  a full ledger queue holds the slice's ready low.


RTL freeze
==========

The RTL is frozen as it stands at commit b2bd730. From then on a change to
``rtl/`` needs a reason from a sign-off or check report, a review finding or a
failing test, and its commit message gives that reason. Stepping B leaves
``rtl/`` as it is: its change is a patch that the build applies to a copy.
The lease engine changed after freeze for design-review finding S7, which
paces its revokes (section Revoke pacing). For release 1.1 the slice's lease
agent changed for S10 (a reclaimed pool returns its block once it is within
its lowered limit) and the ring stations for S11 and S12 (a message for a full
receive FIFO stays on the ring, and every receive FIFO has 4 entries). For release 1.4 the register port changed so
that an access in flight at a core reset is acknowledged once, and the lease
engine so that a revoke is reclaimed under every TIMEOUT below 65,536 (each
commit names its failing bench case).

At freeze each partition's outline is the one that holds its synthesized
standard cells and macros at 52% utilization. The core is that area in whole
rows and sites, and the die adds 0.54 um on each side. The top's outline
follows from the partitions, the two bays, the channels and the rims at an
aspect of 6:1. The figures come from the outline report of each level's
floorplan stage in the run of commit b2bd730.

=================  ==================  ==========  ==========  ==================
Level              Die (um)            Die (um2)   Core (um2)  Cells at floorplan
=================  ==================  ==========  ==========  ==================
slice              96.444 x 81.810     7,890.1     7,698.7     4,002.5 um2, 52.0%
lease partition    126.846 x 81.810    10,377.3    10,153.1    5,278.5 um2, 52.0%
top                588.546 x 98.010    57,683.4    56,943.1    partitions as blocks
=================  ==================  ==========  ==========  ==================

The outlines stay as frozen. The RTL changes since freeze bring the netlists
to 52.4% in the slice and 52.9% in the lease partition at the floorplan (the
own target check's figures in the release run of commit 96b6635).

After the clock tree, the timing repair and the ECO stage, the routed slice
fills 58.1% of its core and the lease partition 59.1% (sign-off placement
check, commit b2bd730).

Open points
===========

* The SRAMs have typical timing views only, which serve both corners with
  twice the derate. Every path into or out of an SRAM at SS and FF is
  therefore an estimate, in the flow and in sign-off.
* The flat timing of the die is judged with the flow's timer, which takes the
  inputs of a gate that carry one signal as switching together. The sign-off
  timer does not, and reads those paths faster. The slice's ECO stage repairs
  to 50 ps of setup slack to cover the difference (section Timing margins
  after routing), so a slice whose repair ends short of that margin can meet
  sign-off and still miss flat timing.
* With TIMEOUT at 65,536 or more no revoke becomes a RECLAIM, and revoked
  pools that their traffic keeps full hold the six revoke places for as long
  as that lasts (section Revoke pacing). This is a property of the protocol,
  stated in the Runner-BPR Interface, not a fault.
* A slice station never holds a message in the full design's bench, because
  the engine's send rules cannot bring eight messages to one slice while its
  ledger queue is full (section Verification). The slices' hold logic is
  exercised by the ring's unit bench alone, which has one reset and senders
  that keep offering a message until it is taken.
* The ring gives no station a fair share of free slots. Under the unit
  bench's saturating traffic towards a stalled lease, the last station before
  the lease waited up to 1,328 cycles for a slot. The design's own send rates
  keep that wait short (in ``ring_peak`` no RETURN took more than 36 cycles
  to reach the lease), but no rule of the RTL bounds it.
* Static drop is judged at typical power against the typical supply, as
  sign-off does. The top's worst drop and the lease partition's add to
  18.86 mV, just under 3% of the 0.63 V of SS, at points in different places;
  the drop at SS power was not analysed.
