=================================
Flat timing across the hierarchy
=================================

The flat-timing check (``make check-flat-timing``) times the top with each
partition's routed netlist and extracted parasitics linked in, in four
sessions: functional and shift mode, each at SS and at FF, one corner a
session. Its first run on the routed die of commit f90cfd0 missed setup in
functional mode at SS, while every level passed its own sign-off:

.. code-block:: text

   func_slow   setup  -12.1 ps  u_slice1/u_lease_agent.message_pool[0] -> u_slice1/u_lease_agent.return_ready

Diagnosis
=========

The path runs through the ripple-carry adder of the lease agent's return
test, a chain of full adders. The slice alone meets it with +36.4 ps at
sign-off and +33.9 ps in the flow's own timer, so the top's clock tree in front
of ``u_slice1`` did not explain a loss of 46 ps.

Stage by stage, each full adder of the chain read about 13 ps slower in the
flat session than in the slice alone. The flow's timer takes the inputs of a
gate that carry one signal as switching together, and in the flat session it
applied that to more stages of the chain. Timed with each input on its own,
the same flat path has +25.8 ps. The sign-off timer has no such model.

We kept the stricter model in the check rather than switch it off for one
path, since it costs only about 50 ps of setup slack in the slice's own
repair.

Fix
===

A new stage, ``10_eco``, runs between detailed routing and the final stage of
each partition (commit 38e852f). It repairs on extracted wires to the setup
slack that the partition's ECO settings give, routes the changed nets again and
extracts again, and keeps the 5 ps of hold margin of the routing stage. The
slice asks for 50 ps, the lease partition for none. Its settings stand in files
of their own, so that a change of margin redoes only this stage.

The figures after the change come from ``make signoff`` on a clean checkout
of commit b2bd730, whose top also has its signals on M2 to M7 and an ECO stage
for hold (the Second whole sign-off runs record).

=============================================  ================  ================
Figure                                         Before (f90cfd0)  After (b2bd730)
=============================================  ================  ================
slice setup at SS, flow's timer                +22.1 ps          +51.0 ps
slice hold at FF, flow's timer                 +5.1 ps           +7.5 ps
slice setup at SS, sign-off                    +36.4 ps          +60.3 ps
slice hold at FF, sign-off                     +3.8 ps           +7.4 ps
slice placed cells, sign-off                   20,911            21,146
flat setup, functional mode at SS              -12.1 ps          +23.2 ps
flat hold, functional mode at FF               not kept          +6.2 ps
flat hold, shift mode at FF                    not kept          +2.6 ps
=============================================  ================  ================

The worst flat setup path after the change is the same adder chain in
``u_slice1`` (``return_pool[1]`` to ``return_ready``), which the flat session
still reads at least 37 ps slower than the slice's own sign-off does. The hold
figures of the first flat run were not kept.

Not done: the check was not run with the joint-input model switched off after
the change, so the size of the model's effect on the final layout is not
measured.
