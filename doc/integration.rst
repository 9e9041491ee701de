==============================
Runner-BPR Integration Notes
==============================

Runner-BPR goes to chip integration as one hard block, ``bpr_top``, a strip of
588.546 x 98.010 um that sits between the ingress pipelines to its south and
the traffic manager to its north. It holds the lease partition (``u_lease``)
and four copies of the slice partition (``u_slice0`` to ``u_slice3``), which
are hardened blocks of their own, together with the top's ring stations,
register port and die-to-die gateway. It is closed in ASAP7 at 900 MHz at SS
(0.63 V, 100 C). What the ports do is specified in the Runner-BPR Interface,
and why in the Runner-BPR Specification.

The figures below name the run that made them. The runs are listed at the end
(section `Runs behind the figures`_).


Views
=====

``make handoff`` writes the views of both revisions from the routed databases,
each revision into its own folder under ``build/handoff/`` (``base`` and
``stepping_b``), with one folder for each level (``bpr_slice``,
``bpr_lease``, ``bpr_top``). ``make handoff-base`` builds the base revision
alone. Each revision's ``MANIFEST.txt`` lists every file with its size and
MD5.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The layout. The die's GDS contains the partitions' own layouts. The
       SRAM cells are empty, because the kit's SRAM views have no layout, and
       are replaced by the memories' layouts when the chip is assembled.
   * - ``LEVEL.lef``
     - The abstract: outline, signal and supply pins, and every layer that the
       level uses blocked over its whole outline.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
   * - ``LEVEL.v``
     - The routed netlist. The die's netlist instantiates ``bpr_slice`` and
       ``bpr_lease`` as blocks and lists its tap, filler and decap cells too.
       The partitions' netlists leave those out.
   * - ``LEVEL.spef``
     - Parasitics of the routed wires. ASAP7 has one set of extraction rules,
       so one file serves both corners.
   * - ``LEVEL_MODE_CORNER.sdc``
     - Constraints of the ``func`` and ``shift`` modes at the ``slow`` and
       ``fast`` corners.

The committed constraints measure every port budget from the mean clock
arrival at the level's registers, which a helper of the sign-off command finds
on the layout. The hand-off SDCs are written from them on the routed layout,
so that each budget names the register whose clock arrives nearest that mean
(``-reference_pin``) and no helper is needed. That register differs between
corners, so there is one file for each mode and corner. Times are in ps and
capacitances in fF, as in the ASAP7 libraries. The functional mode's SDC of
the die sets no budget on ``scan_in`` and ``scan_out``, which sign-off gives
40% of the period from its own configuration, so a timer reports the 34 first
flops of the chains as unconstrained in that mode. Integration should apply
its own scan budgets there.

Each timing model is written in a session that has its own corner's libraries
alone, because with both loaded the fast model takes the slow clock-to-output.
The models are written without a driving cell on the ports, so their arcs start
at the pins and integration adds its own drivers. The partitions' models come
from the flow's abstract stage, and the die's from its final database and SPEF.

We read every LEF, Liberty file, netlist, SPEF and SDC of both revisions back
into a fresh OpenROAD session. Each LEF, Liberty model and netlist has the same
275 (slice), 321 (lease partition) and 641 (die) signal pins. Timing on the
hand-off netlist, SPEF and SDC alone, with no other file of the project, gives
the slacks below (hand-off build of commit 5d45f1b). The SPEF is the flow's own
extraction, which has 8 to 10% more wire capacitance than sign-off's, so the
partitions' setup reads 3 to 9 ps worse than at sign-off. The die reads 1 ps
better, because its SDCs name other reference registers than sign-off picks.
With sign-off's parasitics the partitions' SDCs give sign-off's slack within
0.1 ps.

==========  =========  =========================  =========================
Revision    Level      Setup at SS, func (ps)     Worst hold at FF (ps)
                       read-back / sign-off       read-back / sign-off
==========  =========  =========================  =========================
base        slice      +51.7 / +60.3              +7.5 / +7.4
base        lease      +22.7 / +25.4              +5.7 / +4.0
base        die        +111.5 / +110.5            +14.5 / +14.4
stepping B  slice      +56.2 / +62.5              +7.5 / +7.4
stepping B  lease      as base                    as base
stepping B  die        +111.6 / +110.6            +14.5 / +14.4
==========  =========  =========================  =========================

At the die's ports, hold on the hand-off views reads up to 1.2 ps better than
at sign-off (``scan_in[33]`` in shift mode, and the admission outputs). A
margin of 2 ps must therefore be kept on hold when the die is timed from its
hand-off views.


Pins
====

Every signal pin sits on the die's edge, on M5 on the south and north edges
and on M4 on the west and east edges. The supplies come in from above.

=====  =====  =====  ==========================================================
Edge   Layer  Pins   Contents
=====  =====  =====  ==========================================================
south  M5     280    admission of the four slices, 70 each
north  M5     70     release of the four slices (68), ``clk_core``,
                     ``rst_core_n``
west   M4     136    die-to-die link (134), ``clk_d2d``, ``rst_d2d_n``
east   M4     155    register port (83), ``clk_reg``, ``rst_reg_n``,
                     ``scan_en``, ``test_mode``, ``scan_in[33:0]``,
                     ``scan_out[33:0]``
above  M9     2      ``VDD`` and ``VSS``, 73 straps each across the die
=====  =====  =====  ==========================================================

Each slice stands over its own ingress port. Its admission pins lie on the
south edge under it and its release pins on the north edge over it. The clock
and core reset pins are at the middle of the north edge (x = 294.25 um), the
link pins at y = 29.0 to 56.1 um on the west edge and the register port pins at
y = 9.4 to 27.9 um on the east edge.

============  ===============  ====================  ====================
Instance      Outline x (um)   Admission pins x      Release pins x
                               (um), south           (um), north
============  ===============  ====================  ====================
``u_lease``   30.7 to 157.5    none                  none
``u_slice0``  165.9 to 262.3   175.8 to 240.0        175.9 to 240.1
``u_slice1``  270.4 to 366.9   280.6 to 344.6        280.7 to 344.7
``u_slice2``  375.0 to 471.4   384.9 to 449.1        385.0 to 449.2
``u_slice3``  479.5 to 576.0   489.4 to 553.6        489.5 to 553.7
============  ===============  ====================  ====================

The partitions carry their signal pins in the same way. Their own views serve
a team that places them on its own.

=========  =====  =====  =====  ================================================
Level      Edge   Layer  Pins   Contents
=========  =====  =====  =====  ================================================
slice      south  M5     70     admission
slice      north  M5     18     release (17), ``clk_core``
slice      east   M4     187    ring (88), register broadcast (83), scan (13),
                                ``slice_id`` (2), ``rst_core_n``
lease      north  M5     1      ``clk_core``
lease      west   M4     135    gateway (132), ``die_id`` (3)
lease      east   M4     185    ring (88), register broadcast (83), scan (13),
                                ``rst_core_n``
=========  =====  =====  =====  ================================================

The partitions' supply pins are their M5 straps. The pin tables were read from
the routed DEFs of the whole sign-off of commit 5d45f1b. Since the views of the
b2bd730 layout, some pins on the die's west and east edges have moved along
their edge, the register port pins by up to 4.1 um and the scan outputs by up
to 39.4 um. Most of the lease partition's pins have moved as well, by up to
39.4 um. Edges, layers and pin counts are unchanged, and so are the slice's
pins.


Clocks
======

The three clocks are asynchronous to each other and never meet on a timed
path. Every signal that crosses passes a two-flop synchronizer, a Gray-coded
FIFO pointer, or a register port bus that the four-phase handshake holds still.
The constraints bound each crossing at the faster of its two periods and give
it no hold check. In shift mode all three clocks run at 10 ns.

The insertion delay below is taken from the die's own timing views at an input
slew of 20 ps, with no driver on the pin, as the earliest and latest arrival at
a register (``min_clock_tree_path`` and ``max_clock_tree_path``). The port
budgets count from the mean arrival at the registers, which sign-off measured
with a ``BUFx4_ASAP7_75t_L`` driving the pin. Both revisions have the same
figures within 0.1 ps (hand-off build and whole sign-off of commit 5d45f1b).

============  =========  ==========  ============  ================  ================  ===============
Clock         Pin        Period      Uncertainty   Insertion at SS   Insertion at FF   Mean arrival
                                     setup / hold  (ps)              (ps)              SS / FF (ps)
============  =========  ==========  ============  ================  ================  ===============
``clk_core``  north, M5  1.111 ns    33 / 10 ps    331.2 to 384.6    204.1 to 237.7    366.3 / 231.2
``clk_d2d``   west, M4   1.000 ns    30 / 10 ps    93.6 to 103.9     53.4 to 64.6      106.3 / 64.2
``clk_reg``   east, M4   10.0 ns     300 / 10 ps   66.5 to 71.8      42.4 to 45.5      71.2 / 43.9
============  =========  ==========  ============  ================  ================  ===============

Inside the die, ``clk_core`` reaches each partition's clock pin from a trunk on
M6 along the north rim, and the top's tree is balanced against the partitions'
own insertion delay. Measured at the partition's clock pin in the same way,
that is 158.0 to 189.6 ps at SS and 88.6 to 110.0 ps at FF for a slice of
either revision, and 176.6 to 211.5 ps at SS and 99.7 to 119.0 ps at FF for the
lease partition.


Port budgets
============

A port's budget is the delay outside the die, given as an input or output
delay from the mean clock arrival. Uncertainty is part of every slack below.
Setup is shown at SS and hold at FF, the binding corner of each, in the
functional mode (whole sign-off of commit 5d45f1b).

======================  =====  ============  =============  ==============  =============
Interface               Edge   Clock         Outside (ps)   Setup, SS (ps)  Hold, FF (ps)
======================  =====  ============  =============  ==============  =============
admission in            south  ``clk_core``  500            +110.5          +18.7
admission out           south  ``clk_core``  450            +351.3          +68.6
release in              north  ``clk_core``  450            +247.5          +19.2
die-to-die in           west   ``clk_d2d``   500            +310.0          +17.9
die-to-die out          west   ``clk_d2d``   500            +252.2          +56.6
register port in        east   ``clk_reg``   5,500          +4,058.4        +16.3
register port out       east   ``clk_reg``   5,500          +4,009.1        +60.9
======================  =====  ============  =============  ==============  =============

Every input budget has a minimum input delay of 0 ps, so an input must not
change before the mean clock arrival. The thinnest hold margin of a port is
16.3 ps at FF, on the register port's ``reg_wdata[21]``. The inputs that go
straight into a slice follow with 18.7 ps (``adm_req_data[82]``, into
``u_slice2``) and 19.2 ps (``rel_data[14]``, into ``u_slice0``). Each reset pin
is bounded at one period of its own clock from the pin to its synchronizer and
test-mode bypass (+952.6 ps at SS for ``rst_d2d_n``) and has no hold check,
because it is asserted asynchronously.

In shift mode the functional ports keep their budgets at the 10 ns clock. The
scan ports get 3.0 ns outside. Scan inputs have +5,914.0 ps of setup at SS
(``scan_in[29]``) and +24.2 ps of hold at FF (``scan_in[33]``), and scan outputs
+5,865.5 ps and +102.6 ps. ``scan_en`` and ``test_mode`` are held at their
mode's value, so sign-off times no path from them.

The partitions' budgets toward the top's channel stages are given for the
reuse of their views. Admission and release ports get the die's budget plus
60 ps for the top's port buffer and rim wire, and every other port 40% of the
core period (444.4 ps), because it meets a flop of the top within 10 um of the
pin.

====================  =============  ================  ==============  ================
Partition interface   Outside (ps)   Setup, SS (ps)    Hold, FF (ps)   Level
====================  =============  ================  ==============  ================
admission in          560            +98.0             +12.9           slice
admission out         510            +348.4            +59.2           slice
release in            510            +273.1            +13.0           slice
ring in / out         444.4          +69.3 / +263.4    +15.9 / +63.7   slice
broadcast in / out    444.4          +66.0 / +277.3    +11.8 / +87.8   slice
``rst_core_n``        444.4          +60.3             +25.7 (SRAM)    slice
scan in / out         444.4          +429.5 / +201.2   +15.0 / +106.8  slice
ring in / out         444.4          +143.4 / +294.0   +9.1 / +61.6    lease
broadcast in / out    444.4          +47.7 / +234.7    +21.0 / +94.1   lease
gateway in / out      444.4          +249.6 / +336.0   +19.0 / +64.8   lease
``rst_core_n``        444.4          +65.5             +45.6           lease
scan in / out         444.4          +445.4 / +213.2   +10.4 / +97.7   lease
====================  =============  ================  ==============  ================

The slice's worst setup path of all starts at its ``rst_core_n`` pin. The
margin marked SRAM ends on an SRAM pin and is an estimate (section `Estimates
and open points`_).


Resets
======

Each clock has an active-low reset pin, asserted asynchronously and released
through a two-flop synchronizer at the top. A reset of one domain leaves the
others running, and no port accepts a transfer while the logic behind it is in
reset.

================  ===========================================  ==================================
Reset             Resets                                       Goes on meanwhile
================  ===========================================  ==================================
``rst_core_n``    both partitions and the top's core logic.    the register port holds a request
                  Cells in flight are discarded, every block   until the core is out of reset.
                  returns to the free list and the registers
                  return to their defaults, ``die_id``
                  included. A clear sweep of the SRAMs
                  follows, and ``adm_req_ready`` stays 0 and
                  releases are ignored until it ends. The
                  link goes down.
``rst_d2d_n``     the link side of the gateway and both        the core. The lease partition skips
                  FIFOs. The link goes down and comes back     its link reports, and the peers'
                  once the hold-off has passed and 64 credits  estimates keep their last values.
                  are returned each way.
``rst_reg_n``     the ``clk_reg`` side of the register port.   the core, which finishes an access
                                                               in flight.
================  ===========================================  ==================================

The host must write ``die_id`` and every other setting again after each core
reset. The cycle-by-cycle behaviour of each port during and after each reset,
including the first cycle after it, is in the Runner-BPR Interface, section
Resets. In ``shift`` mode (``test_mode`` at 1) the synchronizers pass the
reset pins straight through, so the tester controls the resets directly.


Test mode and scan
==================

=========  ==============================  ===========  =============
Mode       Clocks                          ``scan_en``  ``test_mode``
=========  ==============================  ===========  =============
``func``   as above                        0            0
``shift``  all three at 10 ns (100 MHz)    1            1
=========  ==============================  ===========  =============

``test_mode`` is static within a mode. Every flop is a scan flop except the six
flops of the three reset synchronizers. The die has 34 chains, each on one
clock, with no lockup latch, and each chain enters at ``scan_in`` and leaves at
``scan_out`` of the same bit on the east edge. Chains 24 to 28 and chain 32
invert, so the tester reads their patterns back inverted.

============  ==================  ============  ====================  ==============
Chain bits    Owner               Clock         Flops a chain         Inverts
============  ==================  ============  ====================  ==============
0 to 5        ``u_slice0``        ``clk_core``  552 (548 in bit 5)    no
6 to 11       ``u_slice1``        ``clk_core``  552 (548 in bit 11)   no
12 to 17      ``u_slice2``        ``clk_core``  552 (548 in bit 17)   no
18 to 23      ``u_slice3``        ``clk_core``  552 (548 in bit 23)   no
24 to 29      ``u_lease``         ``clk_core``  973 (968 in bit 29)   all but bit 29
30, 31        top                 ``clk_core``  1,320                 no
32            top, gateway        ``clk_d2d``   221                   yes
33            top, register port  ``clk_reg``   86                    no
============  ==================  ============  ====================  ==============

In stepping B the last two chains of each slice (bits 4 and 5, 10 and 11, 16
and 17, 22 and 23) hold 550 flops each. The ECO's two retired flops left the
first of them and its two new flops joined the second. The other chains are
the base's.

The chains of both revisions were traced on the hand-off netlists, and the
simulator shifted a pattern through all 34 of them with the project's scan
shift testbench (whole sign-off of commit 5d45f1b).
Clock gates are ``ICGx1_ASAP7_75t_R`` cells whose test enable is tied to
``scan_en``, so every gated flop shifts.


Supply, bumps and IR drop
=========================

The die has one supply, ``VDD`` and ``VSS``. Their pins are the M9 straps, 1.6
um wide on an 8 um pitch and 73 for each net, which run across the die from
south to north. The bumps form a checkerboard of ``VDD`` and ``VSS`` with 29
columns and 5 rows at a 20 um pitch, the first at (14.273, 9.005) um, so each
net has its own lattice at a 40 um pitch. Each 16 um pad feeds the M9 straps
under its whole area (808 feed points for ``VDD`` and 816 for ``VSS`` in
sign-off). The partitions join the top through their M5 straps.

Static IR drop may reach 3% on each rail. A partition's drop adds to the drop
of the top grid that feeds it, so the limit is shared out as 0.5% inside each
partition and 2.5% in the top grid. Sign-off computes the drop at its typical
corner and gives it as a share of 0.7 V. Each SRAM is counted at 3 mW (each
64x28 bank at 1.5 mW) on top of the power in its own timing view.

===============  ======  ====================  ===================================
Level            Share   Drop at sign-off      Worst place
===============  ======  ====================  ===================================
slice            0.5%    0.19% (1.30 mV)       a lease agent flop
lease partition  0.5%    0.31% (2.15 mV)       an estimate bank, south-west corner
top grid         2.5%    2.39% (16.7 mV)       the link FIFOs in the gateway bay
===============  ======  ====================  ===================================

The largest top drop and the largest partition drop add to 2.69%. The die
draws 132.8 mW at the typical corner under the testbench's sustained workload.
Stepping B gives the same drops and power to the precision shown (whole
sign-off of commit 5d45f1b).


Revisions
=========

Both revisions are delivered, because the stepping-B lease protocol awaits
approval from the peer-die team. Stepping B changes only the slice's internal
admission decision. While a pool has a revoke pending, its admit decision uses
a limit one quota block (64 cells) lower. It adds no port and no register, and
the clock tree, the macros, the pins and the outlines are frozen. The lease
partition is the same in both revisions, so ``stepping_b/bpr_lease`` holds
copies of the base's views.

At the boundary the two revisions are the same. The slice's LEF and the die's
LEF, netlist, SPEF and SDCs of stepping B are identical to the base's, byte for
byte, and so is every view of the lease partition. The die's netlist does not
change because it instantiates the slice as a block, and the top of stepping B
is the base's routed top, timed again with the stepping-B slice's views. What
differs is the GDS, netlist, SPEF, timing models and SDCs of the slice and the
GDS and timing models of the die, because the ECO adds and moves cells inside
each slice. The two revisions are therefore exchanged as a whole at the same
place, and stepping B is timed from its own views.

The stepping-B slice's timing models keep the base's clock tree arcs within
0.1 ps, so the clock figures above hold for both revisions. Elsewhere they
differ in the arcs of 42 of the 275 pins by more than 1 ps at the smallest
slew and load of the slow model. The largest changes, up to 33 ps, are on the
setup and hold checks of ``rel_data[1]``, whose setup check grows and hold
check shrinks, and on the clock-to-output of ``cfg_rsp_rdata[0]``, which gets
faster. The capacitance of ``cfg_req_addr[1]`` rises from 1.2 to 2.6 fF at SS.
In the die's models the largest changes are on the same release bit of each
slice (``rel_data[1]``, ``[17]``, ``[33]`` and ``[49]``).

At sign-off the stepping-B slice has +62.5 ps of setup at SS and +7.4 ps of
hold at FF. Its port margins are within 2 ps of the base's, except setup from
``rst_core_n`` (+71.4 ps against +60.3 ps). The die of stepping B has
+110.6 ps of setup at SS and +14.4 ps of hold at FF, and its port margins are
within 0.4 ps of the base's (whole sign-off of commit 5d45f1b).


Estimates and open points
=========================

* The SRAMs have typical timing views only, which serve both corners with
  twice the usual derate. Every path into or out of an SRAM at SS and FF is
  therefore an estimate, in the partitions, in the die and in their timing
  models. Of the port margins above, the one marked SRAM rests on such a path.
* The die's timing models leave out path exceptions that name an endpoint or
  a through pin, which there are the clock-crossing bounds. An arc from a port
  of one clock to a register of another can therefore be tighter in the model
  than in the die itself.
* The SPEF is the flow's extraction and reads more capacitance than
  sign-off's, as shown under Views.
* The IR drop figures count the SRAMs at the requirement's figure, not from a
  measured activity. In millivolts the top's and the lease partition's worst
  drops add to 18.86 mV, only 0.04 mV under 3% of the SS supply (18.9 mV).
  They lie at different places, and the top's own analysis puts the
  partitions' centres 6.4 mV (``u_lease``) to 11.3 mV (``u_slice2``) below the
  supply, but the stacked drop has not been analysed.


Runs behind the figures
=======================

The routed databases are those of the release run of commit 5d45f1b, a clean
``make signoff`` that passed sign-off at every level of both revisions and
every check of the project.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it gave
   * - whole sign-off of commit 5d45f1b
     - The slacks, mean clock arrivals, IR drop and power of ``bpr_slice``,
       ``bpr_lease``, ``bpr_top``, ``bpr_slice_b`` and ``bpr_top_b``. The
       margins by interface were read from its parasitics and effective
       constraints in a timing session. Its own checks gave the scan trace and
       shift of both revisions, and its routed DEFs the pin tables.
   * - hand-off build of commit 5d45f1b
     - ``make handoff`` at the end of the same run, with the read-back of the
       LEF, Liberty, netlist, SPEF and SDC files of both revisions, the
       insertion delays from the timing models and the comparison of the two
       revisions' files by their manifests.
