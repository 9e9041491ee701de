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
capacitances in fF, as in the ASAP7 libraries.

Each timing model is written in a session that has its own corner's libraries
alone, because with both loaded the fast model takes the slow clock-to-output.
The models are written without a driving cell on the ports, so their arcs start
at the pins and integration adds its own drivers. The partitions' models come
from the flow's abstract stage, and the die's from its final database and SPEF.

We read every LEF, Liberty file, netlist, SPEF and SDC of the base revision
back into a fresh OpenROAD session. Each LEF, Liberty model and netlist has the
same 275 (slice), 321 (lease partition) and 641 (die) signal pins. Timing on
the hand-off netlist, SPEF and SDC alone, with no other file of the project,
gives the slacks below (hand-off read-back). The SPEF is the flow's own
extraction, which has 9 to 10% more wire capacitance than sign-off's, so
setup reads a few ps worse than at sign-off. With sign-off's parasitics the
partitions' SDCs give sign-off's slack within 0.3 ps.

=========  =========================  =========================
Level      Setup at SS, func (ps)     Worst hold at FF (ps)
           read-back / sign-off       read-back / sign-off
=========  =========================  =========================
slice      +51.7 / +60.3              +7.5 / +7.4
lease      +28.3 / +31.7              +3.9 / +3.5
die        +106.4 / +107.7            +8.1 / +6.1
=========  =========================  =========================

At the die, hold on the hand-off views reads up to 2.0 ps better than sign-off
(``scan_in[30]`` in shift mode). The reference registers of the die's SDCs were
picked on the flow's SPEF, and on sign-off's parasitics they see the clock up
to 1.7 ps later than the registers that sign-off picks. A margin of 2 ps must
therefore be kept on hold when the die is timed from its hand-off views.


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
y = 8.7 to 27.9 um on the east edge.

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
the routed DEFs of the b2bd730 layout.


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
with a ``BUFx4_ASAP7_75t_L`` driving the pin.

============  =========  ==========  ============  ================  ================  ===============
Clock         Pin        Period      Uncertainty   Insertion at SS   Insertion at FF   Mean arrival
                                     setup / hold  (ps)              (ps)              SS / FF (ps)
============  =========  ==========  ============  ================  ================  ===============
``clk_core``  north, M5  1.111 ns    33 / 10 ps    320.2 to 380.0    197.3 to 233.9    353.2 / 222.4
``clk_d2d``   west, M4   1.000 ns    30 / 10 ps    93.1 to 109.9     53.7 to 67.1      111.3 / 66.4
``clk_reg``   east, M4   10.0 ns     300 / 10 ps   67.2 to 72.8      43.0 to 46.2      72.6 / 44.8
============  =========  ==========  ============  ================  ================  ===============

Inside the die, ``clk_core`` reaches each partition's clock pin from a trunk on
M6 along the north rim, and the top's tree is balanced against the partitions'
own insertion delay. Measured at the partition's clock pin in the same way,
that is 158.0 to 189.6 ps at SS and 88.6 to 110.0 ps at FF for a slice, and
179.8 to 204.4 ps at SS and 103.3 to 124.7 ps at FF for the lease partition.


Port budgets
============

A port's budget is the delay outside the die, given as an input or output
delay from the mean clock arrival. Uncertainty is part of every slack below.
Setup is shown at SS and hold at FF, the binding corner of each, in the
functional mode (sign-off slack runs).

======================  =====  ============  =============  ==============  =============
Interface               Edge   Clock         Outside (ps)   Setup, SS (ps)  Hold, FF (ps)
======================  =====  ============  =============  ==============  =============
admission in            south  ``clk_core``  500            +107.7          +10.1
admission out           south  ``clk_core``  450            +348.9          +76.2
release in              north  ``clk_core``  450            +273.7          +9.9
die-to-die in           west   ``clk_d2d``   500            +299.0          +16.0
die-to-die out          west   ``clk_d2d``   500            +262.5          +57.7
register port in        east   ``clk_reg``   5,500          +4,061.1        +16.7
register port out       east   ``clk_reg``   5,500          +4,000.3        +61.9
======================  =====  ============  =============  ==============  =============

Every input budget has a minimum input delay of 0 ps, so an input must not
change before the mean clock arrival. The thinnest hold margins of the die,
10.1 and 9.9 ps at FF, are on inputs that go straight into a slice
(``adm_req_data[154]`` and ``rel_data[54]`` of ``u_slice3``). Each reset pin is bounded at one
period of its own clock from the pin to its synchronizer and test-mode bypass
(+953.9 ps at SS for ``rst_d2d_n``) and has no hold check, because it is
asserted asynchronously.

In shift mode the functional ports keep their budgets at the 10 ns clock. The
scan ports get 3.0 ns outside. Scan inputs have +5,977.1 ps of setup at SS and
+6.1 ps of hold at FF (``scan_in[30]``), and scan outputs +5,580.8 ps and
+69.4 ps. ``scan_en`` and ``test_mode`` are held at their mode's value, so
sign-off times no path from them.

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
ring in / out         444.4          +146.1 / +256.0   +9.7 / +58.7    lease
broadcast in / out    444.4          +70.9 / +191.4    +19.6 (SRAM)    lease
                                                       / +68.4
gateway in / out      444.4          +297.4 / +317.5   +14.0 / +66.0   lease
``rst_core_n``        444.4          +80.5             +23.3           lease
scan in / out         444.4          +467.6 / +218.9   +3.5 / +105.3   lease
====================  =============  ================  ==============  ================

The slice's worst setup path of all starts at its ``rst_core_n`` pin, and the
lease partition's worst hold path at its ``scan_in[1]`` pin. Margins marked
SRAM end on an SRAM pin and are estimates (section `Estimates and open
points`_).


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
``scan_out`` of the same bit on the east edge. Chain 32 inverts, so the
tester reads its pattern back inverted.

============  ==================  ============  ====================  ===========
Chain bits    Owner               Clock         Flops a chain         Inverts
============  ==================  ============  ====================  ===========
0 to 5        ``u_slice0``        ``clk_core``  552 (548 in bit 5)    no
6 to 11       ``u_slice1``        ``clk_core``  552 (548 in bit 11)   no
12 to 17      ``u_slice2``        ``clk_core``  552 (548 in bit 17)   no
18 to 23      ``u_slice3``        ``clk_core``  552 (548 in bit 23)   no
24 to 29      ``u_lease``         ``clk_core``  972 (970 in bit 29)   no
30, 31        top                 ``clk_core``  1,320                 no
32            top, gateway        ``clk_d2d``   221                   yes
33            top, register port  ``clk_reg``   86                    no
============  ==================  ============  ====================  ===========

The chains were traced on the hand-off netlists, and the simulator shifted a
pattern through all 34 of them with the project's scan shift testbench.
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
lease partition  0.5%    0.37% (2.57 mV)       a clock buffer, north half
top grid         2.5%    2.38% (16.7 mV)       the link FIFOs in the gateway bay
===============  ======  ====================  ===================================

The largest top drop and the largest partition drop add to 2.75%. The die
draws 132.6 mW at the typical corner under the testbench's sustained workload
(whole sign-off runs of b2bd730).


Revisions
=========

Both revisions are delivered, because the stepping-B lease protocol awaits
approval from the peer-die team. Stepping B changes only the slice's internal
admission decision. While a pool has a revoke pending, its admit decision uses
a limit one quota block (64 cells) lower. It adds no port and no register, and
the clock tree, the macros, the pins and the outlines are frozen. The lease
partition is the same in both revisions, so ``stepping_b/bpr_lease`` holds
copies of the base's views.

The two revisions are therefore exchanged as a whole at the same place. Their
pins and outlines are the same, while the GDS, netlists, SPEF, timing models and
SDCs of the slice and the die differ, because the ECO adds and moves cells
inside each slice. Stepping B is timed from its own views.

``make handoff`` builds stepping B from ``build/bpr_slice_b`` and
``build/bpr_top_b``, and stops when their databases are missing. Its views have
not been built yet.


Estimates and open points
=========================

* The SRAMs have typical timing views only, which serve both corners with
  twice the usual derate. Every path into or out of an SRAM at SS and FF is
  therefore an estimate, in the partitions, in the die and in their timing
  models. Of the port margins above, the two marked SRAM rest on such a path.
* The die's timing models leave out path exceptions that name an endpoint or
  a through pin, which there are the clock-crossing bounds. An arc from a port
  of one clock to a register of another can therefore be tighter in the model
  than in the die itself.
* The SPEF is the flow's extraction and reads more capacitance than
  sign-off's, as shown under Views.
* The IR drop figures count the SRAMs at the requirement's figure, not from a
  measured activity. In millivolts the top's and the lease partition's worst
  drops add to 19.3 mV, above 3% of the SS supply (18.9 mV). They lie at
  different places, the top's in the gateway bay and the lease partition's in
  its north half, but the stacked drop has not been analysed.
* The LEFs of the two revisions are expected to be equal. That is to be checked
  in the manifests once stepping B is built.


Runs behind the figures
=======================

The routed databases are those of the clean ``make signoff`` run of commit
b2bd730, which passed sign-off at every level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it gave
   * - hand-off build
     - ``make handoff-base`` in checkout 273f1cc on the b2bd730 databases,
       with the read-back of its LEF, Liberty, netlist, SPEF and SDC files, the
       trace and shift of the scan chains on its netlists, and the pin
       tables.
   * - sign-off slack runs
     - ``signoff run signoff/LEVEL.toml --only slack`` on each level, in
       checkout 273f1cc with uncommitted changes in the working tree, none of
       them in ``constraints/``. Their worst slacks equal those of the whole
       sign-off runs of b2bd730. The margins by interface and the mean clock
       arrivals were read from their reports, parasitics and effective
       constraints in a timing session.
   * - whole sign-off runs of b2bd730
     - The IR drop and the power.
