====================================================
Reclaimed RETURN and held ring messages (S10 to S12)
====================================================

A review of release 1.0 against the specification's own rules raised three
points. S10, listed as minor in 1.0, lets an incast hold most of the die's
revoke places. S11 and S12 are bounds of the ring that rested on margin: the
lease station's 16-entry receive FIFO stayed within its size only while a
REPORT waited at most 24 cycles for a slot, and the slices' 4-entry FIFOs had
no bound at all. The bench cases were written first and run on the RTL of
release 1.0 (commit 5d45f1b) before any fix.

S10: a reclaimed pool under a stream of its own cells
=====================================================

The case ``incast`` keeps pool 3 of every slice full with a cell offered in
every cycle while the pool is revoked and then reclaimed (TIMEOUT at 64), and
makes pool 9 of every slice need a block while the die has none free. The
window runs for 3,000 cycles from the TIMEOUT write. On release 1.0 the case
failed as expected::

  ERROR at 9121.066 ns: incast: slice 0 pool 3 stood reclaimed within its
  lowered limit for 2664 cycles without starting its RETURN
  ERROR at 9121.066 ns: incast: slice 0 pool 3 kept its revoked block while
  its stream ran

and the same for slices 1 to 3. The cause is the RETURN check of a reclaimed
pool, ``U_p + k <= 64 * B_p``, where k counts the pool's cells in A3 and A4.
Under the stream k is 2 in every cycle, so the check never holds while the
pool stands at its lowered limit. The cells in A3 and A4 cannot take the pool
past that limit, since every decision after the RECLAIM already uses it, so
the fix drops k for a reclaimed pool (commit beb0a9b). Stepping B already had
this rule.

===========================================  ============  ============  ==========
Figure in the 3,000-cycle window             Release 1.0   1.1, base     1.1, B
===========================================  ============  ============  ==========
Incast pools still revoking at the end       4             0             0
Cycles reclaimed within the limit without    2,664 each    21, 1, 1, 1   4 each
a RETURN (slices 0 to 3)
REVOKEs sent by the engine                   107           251           256
Revoke places held, peak / at the end        6 / 5         6 / 5         6 / 5
Pool 9's wait for its GRANT, from the        575 / 31      579 / 35      579 / 35
window's start / from its first REPORT
===========================================  ============  ============  ==========

Pool 9 is served as fast in 1.0, because the two free places suffice for one
pool. What the four held places cost is the die's rebalancing rate, which fell
to 43% of the fixed design's. The Murphi pipeline model now checks that a
reclaimed pool returns under a stream of its own cells, and with the rule from
before the fix it fails that check (P7). With TIMEOUT at 65,536 or more no
revoke is ever reclaimed, and the case ``revoke_hold`` shows that six full
revoked pools then stop every REVOKE until their cells leave, in 1.0 and 1.1
alike; the Runner-BPR Interface now says so.

S11 and S12: held messages on the ring
======================================

Rather than derive a bound on the wait of a REPORT at its station, we changed
the stations so that no receive FIFO can overflow (commit a36d85b). A message
for a full FIFO stays in its slot and is back in five cycles; held messages
are taken oldest first, so each station keeps its order of arrival. With
overflow impossible, the lease station's FIFO went from 16 entries to the
slices' 4. The specification (section Receive FIFO bounds) derives why holding
cannot stall the ring: a slice's pops depend only on its ledger queue, and
every message that the lease takes off frees a slot for the engine's own
sends.

The Murphi message model now has a ring of three slots with one-entry FIFOs.
Its first form let a freed slot go to any station and found a deadlock that
the RTL cannot reach (kept as variant M11), which is why the model gives a
freed slot to the station that took the message off, as the RTL does.

=====================================  ================  ================
Figure                                 Release 1.0       1.1
=====================================  ================  ================
Lease receive FIFO                     16 entries        4 entries, held
                                                         messages on the ring
``return_burst``: lease FIFO peak      6                 4
``ring_peak``: lease FIFO peak         case not run      4
``ring_peak``: held at the lease       no holding        at most 5 at once,
                                                         126 in all
``ring_peak``: longest hold            no holding        15 cycles
``ring_peak``: RETURN to the lease     not measured      at most 36 cycles
``reclaim_burst``: slice FIFO peak     not measured      3, none held
Top, synthesized cells                 8,961             8,024
=====================================  ================  ================

``ring_peak`` lands six RETURNs from all four slices within three cycles at
each of the 32 offsets from the REPORTs that fall due together, the worst case
that the specification names, and checks each sender's order at the lease.
``reclaim_burst`` is the probe of S12 kept as a case: six RECLAIMs two cycles
apart to one slice (TIMEOUT at 1) while its RETURNs fill the ledger queue. It
cannot make a slice hold a message, because that would need eight messages
within about 15 cycles and the engine's rules give seven. The slices' hold
logic is therefore exercised only by the ring's unit bench (``make
ring-bench``), which stalls receivers for up to 400 cycles and held up to five
messages at once at every station in each of its four seeds; three broken
stations (taking into a full FIFO, taking a held message out of turn, letting
a new message overtake) failed every seed.

Not checked
===========

The ring's unit bench has one reset and senders that hold their message until
it is accepted, unlike the partitions' transmit registers. No case reaches a
held message at a slice station in the full design.
