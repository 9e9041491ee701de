==========================================
Lease partition: placed timing at 20 pools
==========================================

Runs ``lease-n20`` (commit 4fefbf0) and ``lease-r2`` (commit 8c9d59e), both
``make place-bpr_lease`` to detailed placement at SS with ideal clocks, scan
flops, clock gates, 5% derates and 33 ps of setup uncertainty.

With ``N_POOLS`` raised to 20, the lease partition missed by 94.6 ps with more
than 200 failing endpoints. The worst path started at the ``die_id`` input,
which the engine compared and decoded in the same cycle before it reached the
table macro's address pins::

   Startpoint: die_id[1] (input port clocked by clk_core)
   Endpoint: u_table.g_macro[0].u_ram.u_macro
                         444.4  444.4 v input external delay
                          73.8 1115.9 ^ _27768_/Y (AO221x2_ASAP7_75t_SL)
                               1122.6   data arrival time
   -94.6   slack (VIOLATED)

The other failing groups were the per-(slice, pool) registers written by the
decision at m+3 (``revoke_start`` 74 endpoints, ``head_block`` 53), the ring
message build (41) and the report sum (``partial_q``). In each, the decision
fanned out to 80 pairs of registers through the pair decode.

We registered ``die_id`` on entry, decoded the pair and pool one-hot when the
message is popped, registered the selected pair's state and the pool's own
level in m+1, built the message from registers only, and let the pair
registers take the decision at the end of m+4 behind a bypass for the reclaim
scan. The only change that a port can see is that a ``die_id`` write acts one
core cycle later.

========================  ==========  ==========  ==============  ============
Run                       WNS (ps)    TNS (ps)    Placed cells    Area (um2)
========================  ==========  ==========  ==============  ============
lease-n20 (4fefbf0)       -94.6       -87,756.8   28,158          5,846
lease-r2 (8c9d59e)        +78.1       0           28,459          5,948
========================  ==========  ==========  ==============  ============

Each step was also placed on its own: the ``die_id`` register alone gave
+36.1 ps, the restructured decision +61.4 ps. Placement moves the worst slack
by about 40 ps from one RTL change to the next, so steps under that size were
judged by the slack of the groups that had failed, all of which now have more
than 78 ps. Hold was not checked (no clock tree yet).
