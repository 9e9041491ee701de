==========================
Second whole sign-off runs
==========================

After the ECO stage was added to the partitions (the Flat timing record),
``make signoff`` was run on commit 8745182 from an empty build folder. All
levels were laid out in about six minutes, and the whole runs, one at a time,
gave:

=========  ======================  ======  ======  ==========================
Level      Verdict                 Passed  Failed  Failed checks
=========  ======================  ======  ======  ==========================
bpr_slice  SIGNOFF FAIL            28      1       record
bpr_lease  SIGNOFF PASS            28      0
bpr_top    SIGNOFF FAIL            28      2       drc, levels
=========  ======================  ======  ======  ==========================

The project's own checks passed: flat timing with +23.2 ps of setup at SS and
+4.3 ps of hold at FF in functional mode, the scan shift through all 34 chains
and the four-state reset check.

Causes and fixes
================

**record** (slice). The ECO stage had moved the slice's figures as intended::

   fail setup_slack_ns: 0.060269, recorded as 0.036358 (within 0.0222)

The slack figures were recorded with ``signoff run --only slack --record``
(commit 3a457ce). The top's ``levels`` failure follows from this one.

**drc** (top). The deck found one marker in the north rim, above slice 3::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
   the direction perpendicular to the M1 length' at (527.59, 92.75) in bpr_top

The top routed signals on M1 to M7. At that point a vertical M1 jog of the
router, between two M1-M2 vias, crossed pin A of an ``OR2x2_ASAP7_75t_R`` over
the pin's V0, so the V0 had M1 running on in all four directions. The cell's
own pin is clean. The top had 7,348 routed M1 segments of this kind, and the
deck checks only a sample of windows (118 of 590), so more of them could lie
in windows that were not drawn. The partitions route signals on M2 to M5 and
have none.

The top now routes signals on M2 to M7 and keeps M1 for pins and rails (commit
926ec6c). The rebuilt top has no routed M1 segment and no global-route
overflow, and its flow timing is +96.1 ps of setup at SS and +4.6 ps of hold at
FF, against +110.7 ps and +4.1 ps before.

The top's next whole run (commit 926ec6c) passed DRC and every other check of
its own, with +107.7 ps of setup at SS and +1.3 ps of hold at FF; ``levels``
still read the slice's earlier report. These figures were recorded (commit
d1dbebd).

Whole pass from a clean checkout
================================

``make signoff`` from a clean checkout of commit 5ee2ec1 gave SIGNOFF PASS at
all three levels, but the project's flat timing failed::

   shift fast          4108.3        0.0        -2.2      -2.2
   FAIL shift fast: negative hold slack, -2.2 ps worst, -2.2 ps in total

The path runs from ``scan_in[30]`` through two hold buffers to the scan input
of ``u_reg_port.rdata_core_q[23]`` in the register bay, whose clock arrives
43 ps after the mean arrival that the port budget counts from. Sign-off read
it at +1.3 ps. The top's route stage repairs hold on the global routes only,
to 5 ps, and nothing repaired it again on the extracted wires.

The top now has an ECO stage on its routed database, like the partitions
(commit b2bd730). It repairs on extracted wires to 10 ps of hold and added 166
cells. In the flow's own view, hold at FF went from +4.5 to +14.8 ps, and 12
pins over their slew or capacitance limit were mended. Flat timing then
passed, with +2.6 ps of hold on the same path in shift mode at FF.

The flow's view of that path is 12 ps better than the flat check's after the
ECO. Both time the top with the same port budgets, which count from a
reference register near the mean clock arrival. The constraints pick that
register to be near the mean at every loaded corner at once, so the flow,
which loads SS and FF together, may count the FF budgets from a later register
than a session of FF alone does. We have not confirmed this, and the path's
margin in flat timing is small.

``make signoff`` from a clean checkout of commit b2bd730 then passed in full,
in about 35 minutes (layout of every level in about four, then the three whole
runs and the checks)::

   pass  layout
   pass  signoff_bpr_slice
   SIGNOFF PASS bpr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   pass  signoff_bpr_lease
   SIGNOFF PASS bpr_lease: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   pass  signoff_bpr_top
   SIGNOFF PASS bpr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   pass  checks
   pass  channels
   6 passed, 0 failed

``lock`` is not applicable in a checkout without the locked limits beside it.
The top's ``record`` check passed against the figures of commit 926ec6c, with
hold at FF now +6.1 ps against the recorded +1.3 ps.

=====================================  ===============  ===============
Figure                                 5ee2ec1          b2bd730
=====================================  ===============  ===============
top setup slack at SS, sign-off        +107.7 ps        +107.7 ps
top hold slack at FF, sign-off         +1.3 ps          +6.1 ps
top placed cells, sign-off             13,590           13,756
top static IR drop, sign-off           2.38%            2.38%
flat hold, shift mode at FF            -2.2 ps          +2.6 ps
flat hold, functional mode at FF       +3.7 ps          +6.2 ps
flat setup, functional mode at SS      +23.2 ps         +23.2 ps
=====================================  ===============  ===============

The sign-off DRC deck checks a sample of windows at each level (36 of 90 in
the slice, 36 of 117 in the lease partition, 118 of 590 at the top). The top
of f90cfd0 had passed that sample while its signals still ran on M1, so the
GDS of this run was checked again on other draws, with ``signoff run --only
drc --seed N``: seeds 2 and 3 on
each partition and 2 to 5 at the top. Every draw passed. Windows that no draw
took remain unchecked, and the stepping-B revision is not built yet.
