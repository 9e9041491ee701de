The top flow's hold offset
==========================

The die's admission and release inputs are captured in the slices' admission
input stage, one flop behind the pins, so their hold margin at FF is set by the
top's port buffers and rim wiring against the slices' clock arrival. Release
1.2 (commit f155a6a) made the top's flow constraints time those inputs 15 ps
early for hold, and the top's hold repair then added buffers on every
admission input. This record covers taking that offset out again (commit
14e415b).

Why the offset was there
------------------------

Flat timing read -3.6 ps of hold on the admission inputs on the build of
commit 6400328, where the top's flow had left +10.2 ps, and the offset was
added to give flat timing a margin. The miss came from the flat timing check,
which read its constraints before the parasitics. The reference register that
``at_mean_arrival`` picks for the die's ports was then chosen on arrivals
without wires, and it was the read clock of the gateway's receive register
file, 13.9 ps early against the register picked once the wires are read. The
check reads the parasitics first since commit d6f0e7b, and a bad case of
``make check-cases`` fails on the old order. The lease-tree explanation that
the offset's comment gave was measured and does not hold: the die's mean
clock arrival at FF moved 2.7 ps between the builds. The Release 1.2 record
in ``runs/`` has those runs.

The offset's cost
-----------------

The hold buffers sit on the admission inputs' only path, so at SS they come
off the inputs' setup. At 1.0 GHz that was the die's worst setup path in flat
timing, and the thinnest port margin of the hand-off views.

Trial without the offset
------------------------

The top was built again from the constraints without the offset, in a clone
of the repository at the same layout inputs otherwise (396 s to the top's
GDS). Its DEF, netlist and SPEF have the same MD5 sums as the build of
6400328, which had no offset either, so the flow is deterministic at its
pinned thread count and the offset was the only difference. The mended flat
timing check (``make check-flat-timing-ghz``, both grades, both modes, SS and
FF) on that build:

=============================================  ===============  ==================
Flat timing (ps)                               f155a6a, offset  without the offset
=============================================  ===============  ==================
worst setup, func SS, 900 MHz                  +129.8           +132.3
worst setup, func SS, 1.0 GHz                  +21.8            +24.3
admission input setup, func SS, 1.0 GHz        +21.8            +48.4
admission input hold, func FF                  +23.9            +10.3
worst hold, every session                      +6.1             +6.1
=============================================  ===============  ==================

The worst hold of +6.1 ps lies inside the lease partition in both builds and
does not depend on the ports. The admission inputs keep +10.3 ps of hold at FF
without the offset and reach no negative slack in any session, so no
capture-side fix is needed. Had one been needed, the delay would go on the
failing endpoint's own branch in front of its flop, not on every input
("How are hold violations fixed with delay cells, and where should they go?",
PnR Interview Handbook, Technical Explanation).

The released layout of commit 0039830 also carries the slice's completed
rail stacks, so its figures differ from the trial's. Flat timing in its
release run reads +141.2 / +33.2 ps of setup at SS at 900 MHz and 1.0 GHz
and +6.1 ps of hold at FF (in the lease partition), with +12.8 ps of hold on
the admission inputs. In the hand-off views the die's admission input keeps
+148.7 / +40.7 ps of setup and +11.1 ps of hold, and the release input
+304.0 / +196.0 ps and +21.0 ps (the integration notes, and the Release 1.3
record).
