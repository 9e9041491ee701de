==============================
Runner-BPR Integration Notes
==============================

Runner-BPR goes to chip integration as one hard block, ``bpr_top``, a strip of
588.546 x 98.010 um that sits between the ingress pipelines to its south and
the traffic manager to its north. It holds the lease partition (``u_lease``)
and four copies of the slice partition (``u_slice0`` to ``u_slice3``), which
are hardened blocks of their own, together with the top's ring stations,
register port and die-to-die gateway. It is closed in ASAP7 at SS
(0.63 V, 100 C) for two grades, 900 MHz and, from release 1.2, 1.0 GHz. What the ports do is specified in the Runner-BPR Interface,
and why in the Runner-BPR Specification.

The figures below name the run that made them. The runs are listed at the end
(section `Runs behind the figures`_).


Changes from release 1.0
========================

Release 1.1 keeps the boundary of release 1.0 at every level of both
revisions. ``make compare-views OLD=...`` compared each level's hand-off LEF
(outline, pins with their shapes and layers, obstructions) and Liberty (pins,
directions and timing arcs) with those of release 1.0 and found no difference
in any of them, so a floorplan and a netlist made for 1.0 take 1.1 unchanged.
The lease partition's LEF and timing models are identical to 1.0's byte for
byte. What changes is values: the slice's and the die's arcs, pin capacitances
and areas (slice cell area 4,400.6 to 4,386.7 um2 in its model, die 25,898.2
to 25,637.9 um2). The largest change of any table entry is 210 ps in the
slice's models and 334 ps in the die's, both at the far corners of their
tables, on the ring and scan pins; the margins at the ports are given under
`Port budgets`_. The pins kept their places because the flow now takes the
pin placer's assignment of release 1.0 as a setting.

The function changes in two places, and no port or register changes with
them (Runner-BPR Interface):

* A reclaimed pool returns its block as soon as its used count is within its
  lowered limit, also under a stream of its own cells (review finding S10).
  Under an incast release 1.0 could hold four of the die's six revoke places
  for as long as the incast lasted.
* A ring station that finds its receive FIFO full keeps the message on the
  ring until there is room, and every station's receive FIFO has 4 entries
  (S11, S12). No message can be lost on the ring, and messages still arrive
  in order.

The Runner-BPR Interface now states what a TIMEOUT of 65,536 or more does to
rebalancing under overload. The top has about 900 fewer synthesized cells,
mostly from the smaller lease receive FIFO, and the slice's own clock tree
is about 46 ps shorter at SS, which the die's tree balances.


Release 1.4
===========

Release 1.4 signs off both grades with one layout, as releases 1.2 and 1.3
did, and its boundary is release 1.1's. The figures in this section come from
the hand-off build and the sign-off runs of the release run of commit
96b6635; the complete tables, as the scripts wrote them, are in
``runs/handoff-1.4/``.

What changed from release 1.3
-----------------------------

* A register access in flight at a core reset is acknowledged exactly once.
  An access answered before the reset is acknowledged with that answer, and
  one not yet answered is carried out again after the reset (Runner-BPR
  Interface, Core reset alone). Before, a read answered a few cycles ahead of
  the reset could be acknowledged with 0 and issued again, and every later
  acknowledge then belonged to the request before it. Software that rewrites
  its settings after a core reset needs no change.
* Under every TIMEOUT below 65,536 a revoke is reclaimed once its age reaches
  TIMEOUT. Before, a TIMEOUT above 65,456, and lower ones under load, could
  leave revokes unreclaimed for whole wraps of 65,536 cycles or for ever. A TIMEOUT of
  65,536 or more still never reclaims.
* The lease partition and the die were laid out again. The lease partition
  holds 80 more flops; its netlist fills 52.9% of its frozen core at the
  floorplan (52.2% before). The slice's RTL and flow are release 1.3's.

``make compare-views OLD=...`` against release 1.1's hand-off views found no
structural difference at any level of either revision (slice 2,496 value
changes, lease partition 2,799, die 5,557).

Clocks of release 1.4
---------------------

============  =========  ===================  ================  ================  ===============
Clock         Pin        Period               Insertion at SS   Insertion at FF   Mean arrival
                         900 MHz / 1.0 GHz    (ps)              (ps)              SS / FF (ps)
============  =========  ===================  ================  ================  ===============
``clk_core``  north, M5  1.111 / 1.000 ns     314.9 to 358.0    196.3 to 227.0    342.5 / 214.3
``clk_d2d``   west, M4   1.000 ns             92.1 to 103.6     53.3 to 64.6      106.7 / 64.2
``clk_reg``   east, M4   10.0 ns              67.2 to 73.1      43.0 to 46.7      72.6 / 44.8
============  =========  ===================  ================  ================  ===============

At a partition's clock pin the insertion is 109.7 to 126.9 ps at SS and 68.0
to 84.1 ps at FF for a slice, and 171.9 to 195.6 ps at SS and 95.9 to
116.6 ps at FF for the lease partition.

Port margins of release 1.4
---------------------------

Setup at SS and hold at FF of the die's ports, in ps, base revision (``make
port-margins`` and ``make port-margins-ghz``). Hold does not depend on the
grade.

=================  ============  ===============  ===============  =============
Interface of the   Outside (ps)  Setup, 900 MHz   Setup, 1.0 GHz   Hold, FF
die
=================  ============  ===============  ===============  =============
admission in       500           +171.2           +63.2            +11.4
admission out      450           +328.0           +220.0           +45.8
release in         450           +327.7           +219.7           +18.4
die-to-die in      500           +311.9           +311.9           +17.1
die-to-die out     500           +239.0           +239.0           +56.2
register port in   5,500         +4,059.8         +4,059.8         +16.7
register port out  5,500         +4,001.2         +4,001.2         +55.8
scan in, shift     3,000         +5,919.0         +5,919.0         +18.9
scan out, shift    3,000         +5,732.9         +5,732.9         +83.5
=================  ============  ===============  ===============  =============

The thinnest reset setup margin at 1.0 GHz is +859.2 ps (``rst_core_n``). The
partitions' port margins at 1.0 GHz are at least +43.6 ps of setup (the lease
partition's broadcast input) and +4.7 ps of hold (its gateway input); the
tables of ``runs/handoff-1.4/`` give each port at both grades.

SRAM headroom of release 1.4
----------------------------

The least setup slack at SS of the paths that each SRAM type launches and
captures, in ps (``make sram-headroom`` and ``make sram-headroom-ghz``, base
revision):

======  ======================  ==========  ==========  ===========  ===========
Level   SRAM                    Launched,   Launched,   Captured,    Captured,
                                900 MHz     1.0 GHz     900 MHz      1.0 GHz
======  ======================  ==========  ==========  ===========  ===========
slice   ``fakeregfile_128x64``  +268.1      +160.1      +159.4       +95.8
slice   ``fakeram7_256x32``     +418.6      +310.6      +213.3       +149.7
lease   ``fakeram7_64x28``      +143.2      +35.2       +184.4       +120.8
lease   ``fakeram_256x64``      +617.4      +509.4      +172.5       +64.5
die     ``fakeregfile_64x64``   +633.9      +545.5      +446.2       +355.2
======  ======================  ==========  ==========  ===========  ===========

Every SRAM path keeps at least 20 ps of setup at SS at 1.0 GHz. The least is
the lease partition's estimate bank read data (+35.2 ps), whose paths the
lease flow's ECO stage holds to at least 25 ps.

IR drop and power of release 1.4
--------------------------------

===============  ======  ===============  ===============  ==================  ==================
Level            Share   Drop, 900 MHz    Drop, 1.0 GHz    Power, 900 MHz      Power, 1.0 GHz
===============  ======  ===============  ===============  ==================  ==================
slice            0.5%    0.21% (1.49 mV)  0.24% (1.67 mV)  23.74 mW            24.43 mW
lease partition  0.5%    0.31% (2.15 mV)  0.32% (2.22 mV)  25.51 mW            26.92 mW
top grid         2.5%    2.39% (16.7 mV)  2.39% (16.7 mV)  132.13 mW (die)     136.80 mW (die)
===============  ======  ===============  ===============  ==================  ==================

The stacked drop (the top's worst drop near a partition plus that
partition's own) is at worst 14.92 mV at 900 MHz and 15.49 mV at 1.0 GHz,
both at ``u_slice0`` on ``VSS``, against 18.9 mV (``runs/signoff/checks.txt``).
The leakage at sign-off's typical corner is 0.70 mW in the slice and 0.79 mW
in the lease partition.

Release 1.3
===========

Release 1.3 (commit 0039830) changed from release 1.2 in these points, which
hold for release 1.4 too:

* The top's flow no longer times the die's admission and release inputs
  15 ps early for hold, so the hold buffers on those inputs are gone. The
  admission input keeps +11.1 ps of hold at FF and has +40.7 ps of setup at
  1.0 GHz, against +25.4 ps in release 1.2. No input of the die is timed
  early for hold in the flow.
* The slice's power grid completes the via stacks on the rails under its M4
  straps. Its static drop is 0.21% at 900 MHz and 0.24% at 1.0 GHz (0.43%
  and 0.48% before). The slice's placement and clock tree are release 1.2's;
  its routing changed, and with it the repair after routing, which resized
  2,774 cells (2,147 of them to a faster Vt) and added 182 buffers. The
  routed slice is 17.0% SLVT (8.0% in release 1.2), under the 25% limit.
* The bench's ``lease`` case follows the core period, so the 1.0 GHz grade's
  bench, coverage, mutants and gate-level checks now pass. The RTL and the
  ports' behaviour are unchanged.

Release 1.2 and the 1.0 GHz grade
=================================

Release 1.2 adds a second grade: ``clk_core`` at 1.000 ns (1.0 GHz) with
30 ps of setup and 10 ps of hold uncertainty, at the same corner. Every level
of both revisions was closed once, at 1.0 GHz, and that one implementation is
signed off under both grades, so one set of views serves both. ``clk_d2d``,
``clk_reg`` and the shift mode are the same at both grades, and the die's
port budgets are the same absolute times (section The 1.0 GHz grade of the
Runner-BPR Specification). The RTL, the registers and the ports' behaviour are
those of release 1.1. The figures in this section come from the hand-off
build and the sign-off runs of release 1.2 (section `Runs behind the
figures`_); the sections after it give release 1.1's figures where they name
that release.

What changed from release 1.1
-----------------------------

The outlines, the partitions' places, the channels, the pins with their
places and layers, and the macro placement inside each partition are those
of release 1.1. Cells, wires and the clock trees inside each level changed,
because each level was placed, repaired and routed again for 1.0 GHz. ``make
compare-views OLD=...`` against release 1.1's hand-off views gave:

==================  ========  ==============================================
Level, revision     Boundary  What the comparison showed
==================  ========  ==============================================
slice, base         same      LEF the same; 390 arcs changed (largest entry
                              175.7 ps at SS), area 4,386.7 to 4,414.1 um2
lease, base         same      LEF the same, and the same Liberty pins,
                              attributes and arcs; 421 arcs changed (largest
                              189.1 ps at SS), area 5,898.9 to 5,930.3 um2
die, base           same      LEF the same; 1,043 arcs changed (largest
                              303.7 ps at SS), area 25,637.9 to 25,798.5 um2
slice, stepping B   same      as the base's slice (largest 177.2 ps)
lease, stepping B   same      as the base's lease partition
die, stepping B     same      as the base's die
==================  ========  ==============================================

The scan chains are stitched by location after placement. In the lease
partition, where a chain's last flop also drives a functional output, the
timing model marks ``scan_out`` as the inverted same signal of that output
(``scan_out[0]`` is ``!gw_tx_flit[13]`` and ``scan_out[3]`` is
``!gw_tx_flit[48]``). Stitched by location alone at the 1.0 GHz placement,
chains 0, 1 and 3 ended on other flops, and the attribute of three
``scan_out`` pins differed from release 1.1's (an earlier build of release
1.2, commit 89a07a2). The lease partition's flow settings therefore name the
flop that ends each chain (``scan_chain_tails``), which are release 1.1's,
and the stitch takes them out of the bands and puts each at its chain's end.
Each chain of the lease partition now ends on the same flop as in release
1.1; the order inside the chains follows the new placement, and the chains'
lengths are those of release 1.1 (973 flops, 968 in chain 5).

Views and constraints of each grade
-----------------------------------

``make handoff`` writes one set of GDS, LEF, Liberty, netlist and SPEF for
both grades, and the constraints of each grade, mode and corner:
``LEVEL_func_CORNER.sdc`` at 900 MHz, ``LEVEL_func_ghz_CORNER.sdc`` at 1.0
GHz, and ``LEVEL_shift_CORNER.sdc``, which serves both grades, for
``CORNER`` ``slow`` and ``fast``. The Liberty views carry arcs and checks,
which do not depend on the grade.

Clocks at both grades
---------------------

The insertion delays are those of one layout and hold at both grades; only
the period and the setup uncertainty of ``clk_core`` differ (33 ps at
900 MHz, 30 ps at 1.0 GHz). Measured as under `Clocks`_ (``make
port-margins`` and ``make port-margins-ghz`` on the hand-off build):

============  =========  ===================  ================  ================  ===============
Clock         Pin        Period               Insertion at SS   Insertion at FF   Mean arrival
                         900 MHz / 1.0 GHz    (ps)              (ps)              SS / FF (ps)
============  =========  ===================  ================  ================  ===============
``clk_core``  north, M5  1.111 / 1.000 ns     319.4 to 368.8    196.0 to 239.8    353.5 / 220.7
``clk_d2d``   west, M4   1.000 ns             103.9 to 130.1    64.7 to 74.7      111.9 / 67.9
``clk_reg``   east, M4   10.0 ns              71.7 to 77.3      45.0 to 48.5      77.2 / 46.9
============  =========  ===================  ================  ================  ===============

At a partition's clock pin the insertion is 109.3 to 127.2 ps at SS and 68.5
to 84.4 ps at FF for a slice (up to 127.3 ps in stepping B), and 167.1 to
205.5 ps at SS and 94.3 to 126.7 ps at FF for the lease partition.

Port margins at both grades
---------------------------

Setup at SS and hold at FF in the functional mode (the scan rows in shift
mode), in ps, from the flow's timer on the hand-off views (base revision).
Hold does not depend on the grade.

=================  ============  ===============  ===============  =============
Interface of the   Outside (ps)  Setup, 900 MHz   Setup, 1.0 GHz   Hold, FF
die                                                                  
=================  ============  ===============  ===============  =============
admission in       500           +133.3           +25.4            +25.3
admission out      450           +296.4           +188.4           +53.4
release in         450           +297.1           +189.1           +39.7
die-to-die in      500           +304.1           +304.1           +11.0
die-to-die out     500           +220.1           +220.1           +56.3
register port in   5,500         +4,059.2         +4,059.2         +19.0
register port out  5,500         +3,990.6         +3,990.6         +58.4
scan in, shift     3,000         +5,888.3         +5,888.3         +13.7
scan out, shift    3,000         +5,818.3         +5,818.3         +74.4
=================  ============  ===============  ===============  =============

The reset pins' thinnest setup margin at SS is +952.0 ps (``rst_d2d_n``) at
900 MHz and +873.5 ps (``rst_core_n``) at 1.0 GHz, against one period of
their own clock.

The admission inputs carry hold buffers at the top: the top's flow times the
die's admission and release inputs 15 ps early for hold, because flat timing
refers them to the mean clock arrival over every register of the die and read
their hold into the slices at -3.6 ps at FF without it (section Timing
margins after routing of the Runner-BPR Specification, and the Release 1.2
record). This costs the admission input's setup: +25.4 ps at 1.0 GHz, the
thinnest margin at the die's ports, against +73.8 ps before. That -3.6 ps was
later traced to the flat timing check's own order (it chose its reference
register before reading the parasitics); with the check mended, the layout
without the offset passes, so a later revision of the die can give the
admission inputs their setup back. The hand-off views of release 1.2 carry
the offset's buffers.

The partitions' ports, with their budgets at each grade (the die's budgets
less the rim's, or 40% of the period for a channel stage):

===================  ==========  =================  =================  ====================
Partition interface  Outside     Setup, 900 MHz     Setup, 1.0 GHz     Hold, FF
                     (ps)
===================  ==========  =================  =================  ====================
slice admission in   560         +187.9             +79.9              +13.9
slice admission out  510         +294.0             +186.0             +52.4
slice release in     510         +388.0             +280.0             +10.9
slice ring in / out  444 / 400   +118.1 / +236.6    +54.5 / +173.0     +13.3 / +52.8
slice broadcast in   444 / 400   +120.9 / +235.9    +57.3 / +172.3     +15.5 / +72.4
/ out
slice reset          444 / 400   +92.9              +81.5              +25.0 (SRAM)
slice scan in / out  444 / 400   +456.3 / +185.7    +392.7 / +122.1    +12.3 / +112.0
lease ring in / out  444 / 400   +163.2 / +254.9    +99.6 / +191.3     +13.4 / +51.1
lease broadcast in   444 / 400   +116.1 / +289.4    +52.5 / +225.8     +26.9 (SRAM) / +49.2
/ out
lease gateway in /   444 / 400   +281.7 / +245.6    +218.1 / +182.0    +13.6 / +61.2
out
lease reset          444 / 400   +151.0             +87.4              +37.3
lease scan in / out  444 / 400   +434.8 / +211.0    +371.2 / +147.4    +8.0 / +104.3
===================  ==========  =================  =================  ====================

The lease broadcast input and the reset fan-out, which the plan's review
expected to fail at 1.0 GHz (about -21 ps and -5 ps), keep +52.5 ps (+57.3 ps
at a slice) and +87.4 ps (+81.5 ps at a slice). Stepping B is within 0.8 ps of the base on every die
margin at both grades; its slice's margins are within 5.4 ps of the base
slice's (the broadcast input is 4.1 ps lower, +53.2 ps at 1.0 GHz), and its
reset input at 900 MHz is 52.5 ps higher. The complete tables, with the port and far end of each
margin and the stepping-B figures, are in ``runs/handoff-1.2/``, as the
scripts wrote them.

SRAM headroom at both grades
----------------------------

The least setup slack at SS of the paths that each SRAM type launches (read
data) and captures (its inputs), in ps, measured as under `SRAM timing
headroom`_ (``make sram-headroom`` and ``make sram-headroom-ghz``, base
revision; stepping B is within 0.4 ps):

======  ======================  ==========  ==========  ===========  ===========
Level   SRAM                    Launched,   Launched,   Captured,    Captured,
                                900 MHz     1.0 GHz     900 MHz      1.0 GHz
======  ======================  ==========  ==========  ===========  ===========
slice   ``fakeregfile_128x64``  +247.3      +139.3      +179.9       +72.1
slice   ``fakeram7_256x32``     +425.4      +317.4      +215.4       +151.8
lease   ``fakeram7_64x28``      +146.3      +38.3       +153.3       +89.7
lease   ``fakeram_256x64``      +612.0      +504.0      +143.1       +35.1
die     ``fakeregfile_64x64``   +566.7      +458.7      +394.3       +393.6
======  ======================  ==========  ==========  ===========  ===========

Every SRAM path keeps at least 20 ps of setup at SS at 1.0 GHz. The least is
the lease partition's table address (``fakeram_256x64``), +35.1 ps, from the
register that holds the estimate bank's read sum: the address's setup may
grow from 50.0 to 85.1 ps before the path fails at 1.0 GHz. The estimate bank
read (``fakeram7_64x28``) keeps +38.3 ps: its clock-to-output may grow from
239.8 to 278.1 ps at SS at 1.0 GHz, and to 386.1 ps at 900 MHz. Hold at FF is the same at both grades.

Power, IR drop and the stacked drop
-----------------------------------

Sign-off's ``ir`` check gives each level's static drop at both grades, each
from the bench's workload at its own period (0.996 ns for the 1.0 GHz grade).
The top's analysis counts each partition with the power of that partition's
own run at the same grade, so the 1.0 GHz drop of the top includes the
partitions' 1.0 GHz power:

===============  ======  ======================  ======================  ===================================
Level            Share   Drop, 900 MHz           Drop, 1.0 GHz           Worst place
===============  ======  ======================  ======================  ===================================
slice            0.5%    0.43% (3.04 mV)         0.48% (3.39 mV)         the record pipeline of bank 3
lease partition  0.5%    0.31% (2.15 mV)         0.32% (2.22 mV)         an estimate bank, south-west corner
top grid         2.5%    2.39% (16.7 mV)         2.39% (16.7 mV)         the link FIFOs in the gateway bay
===============  ======  ======================  ======================  ===================================

The stacked drop is the top's worst drop within 10 um of a partition's
outline plus that partition's own worst drop, for each rail, against 3% of
the SS supply (18.9 mV). ``scripts/stacked_drop.py`` computes it from the
sign-off runs' voltage maps at each grade (steps ``stacked_drop`` and
``stacked_drop_ghz`` of ``make signoff``):

==========  =====  =============================  =============================
Partition   Rail   900 MHz: top + own = stacked   1.0 GHz: top + own = stacked
                   (mV)                           (mV)
==========  =====  =============================  =============================
u_lease     VDD    7.23 + 2.15 = 9.39             7.24 + 2.22 = 9.46
u_lease     VSS    8.22 + 2.00 = 10.23            8.24 + 2.06 = 10.30
u_slice0    VDD    10.04 + 3.04 = 13.08           10.34 + 3.39 = 13.72
u_slice0    VSS    13.43 + 2.60 = 16.02           13.82 + 2.89 = 16.71
u_slice1    VSS    11.44 + 2.60 = 14.03           11.77 + 2.89 = 14.66
u_slice2    VSS    12.54 + 2.60 = 15.13           12.90 + 2.89 = 15.79
u_slice3    VSS    13.16 + 2.60 = 15.76           13.54 + 2.89 = 16.43
==========  =====  =============================  =============================

The worst is 16.02 mV at 900 MHz and 16.71 mV at 1.0 GHz, both at
``u_slice0`` on ``VSS``, under 18.9 mV. The slices' ``VDD`` rows of slices 1
to 3 are lower than their ``VSS`` rows and are in ``runs/signoff/checks.txt``.

Power at sign-off's power corner (typical) under the bench's workload, with
the share of leakage. The die's figure counts each partition with its own
run's power; its own cells are the rest:

======================  ==========================  ==========================
Level                   900 MHz                     1.0 GHz
======================  ==========================  ==========================
slice (each of four)    23.70 mW, leakage 2.8%      24.39 mW, leakage 2.8%
lease partition         25.48 mW, leakage 3.2%      26.89 mW, leakage 3.0%
top's own cells         11.68 mW, leakage 2.2%      12.18 mW, leakage 2.1%
die                     131.95 mW, leakage 2.8%     136.62 mW, leakage 2.8%
======================  ==========================  ==========================

Leakage does not change between the grades, since they share one layout
(0.67 mW a slice, 0.81 mW in the lease partition, 3.76 mW for the die). The
SLVT share of the routed slice is 8.0% and of the lease partition 7.2%
(``make checks``). Leakage at SS and 100 C was not analysed; the sign-off
command gives power at its typical corner.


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
the slacks below (hand-off build of release 1.0, commit 5d45f1b; the read-back
was not repeated for release 1.1). The SPEF is the flow's own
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
hand-off views. In release 1.1 sign-off gives +58.9 / +7.2 ps for the slice,
+25.4 / +4.0 ps for the lease partition and +125.2 / +8.1 ps for the die
(stepping B: slice +58.7 / +7.2 ps, die +125.3 / +8.0 ps), and
``make port-margins`` times the hand-off views by interface (section `Port
budgets`_).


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
pins. Release 1.1 keeps every pin of every level where release 1.0 has it
(section `Changes from release 1.0`_).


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
budgets count from the mean arrival at the registers, with a
``BUFx4_ASAP7_75t_L`` driving the pin, here the mean over the die's own 2,261
``clk_core``, 223 ``clk_d2d`` and 88 ``clk_reg`` registers of the midpoint of
each one's early and late arrival. ``make port-margins`` gives these figures
and the margins below, timed on the hand-off netlist, SPEF and SDC of each
level, one mode and corner a session (hand-off build of release 1.1).

============  =========  ==========  ============  ================  ================  ===============
Clock         Pin        Period      Uncertainty   Insertion at SS   Insertion at FF   Mean arrival
                                     setup / hold  (ps)              (ps)              SS / FF (ps)
============  =========  ==========  ============  ================  ================  ===============
``clk_core``  north, M5  1.111 ns    33 / 10 ps    329.0 to 373.7    201.6 to 240.8    355.0 / 221.6
``clk_d2d``   west, M4   1.000 ns    30 / 10 ps    93.2 to 110.0     53.8 to 67.1      112.8 / 67.1
``clk_reg``   east, M4   10.0 ns     300 / 10 ps   66.8 to 72.5      42.8 to 45.8      72.2 / 44.4
============  =========  ==========  ============  ================  ================  ===============

Stepping B gives the same figures within 0.1 ps but the latest ``clk_core``
arrival at SS, 376.2 ps. Inside the die, ``clk_core`` reaches each partition's
clock pin from a trunk on M6 along the north rim, and the top's tree is
balanced against the partitions' own insertion delay. Measured at the
partition's clock pin in the same way, that is 111.7 to 132.7 ps at SS and
68.1 to 85.7 ps at FF for a slice (135.2 ps at most at SS in stepping B), and
176.6 to 211.5 ps at SS and 99.7 to 119.0 ps at FF for the lease partition.
The slice's own tree is about 46 ps shorter than in release 1.0.


Port budgets
============

A port's budget is the delay outside the die, given as an input or output
delay from the mean clock arrival. Uncertainty is part of every slack below.
Setup is shown at SS and hold at FF, the binding corner of each, in the
functional mode unless the row names the shift mode (``make port-margins``,
hand-off build of release 1.1).

=================  =====  ============  =============  ==============  =============
Interface          Edge   Clock         Outside (ps)   Setup, SS (ps)  Hold, FF (ps)
=================  =====  ============  =============  ==============  =============
admission in       south  ``clk_core``  500            +124.5          +10.7
admission out      south  ``clk_core``  450            +303.7          +49.5
release in         north  ``clk_core``  450            +310.4          +20.1
die-to-die in      west   ``clk_d2d``   500            +307.9          +13.9
die-to-die out     west   ``clk_d2d``   500            +266.3          +53.0
register port in   east   ``clk_reg``   5,500          +4,059.6        +16.5
register port out  east   ``clk_reg``   5,500          +4,002.0        +56.5
scan in, shift     east   all three     3,000          +5,867.6        +14.4
scan out, shift    east   all three     3,000          +5,730.2        +92.9
=================  =====  ============  =============  ==============  =============

These margins come from the flow's timer on the flow's extraction. On release
1.0's views the same script gave sign-off's input margins within about 1 ps,
but output margins up to 53 ps (setup) and 17 ps (hold) lower than sign-off,
because the flow's timer takes the reference register's early arrival for
setup and its late one for hold. The output rows are therefore on the safe
side.

Every input budget has a minimum input delay of 0 ps, so an input must not
change before the mean clock arrival. The thinnest hold margins of the die are
on the admission inputs that go straight into a slice: +10.7 ps on
``adm_req_data[82]`` (into ``u_slice2``), +11.0 ps on ``adm_req_data[42]`` and
+11.4 ps on ``adm_req_valid[2]``. Each reset pin is bounded at one period of
its own clock from the pin to its synchronizer and test-mode bypass
(+952.0 ps at SS for ``rst_d2d_n``) and has no hold check, because its
assertion is asynchronous at the synchronizer. In shift mode the functional
ports keep their budgets at the 10 ns clock, and the scan ports get 3.0 ns
outside. ``scan_en`` and ``test_mode`` are held at their mode's value, so no
path from them is timed. Stepping B gives the die's port margins within 0.1 ps.

The partitions' budgets toward the top's channel stages are given for the
reuse of their views. Admission and release ports get the die's budget plus
60 ps for the top's port buffer and rim wire, and every other port 40% of the
core period (444.4 ps), because it meets a flop of the top within 10 um of the
pin.

====================  =============  ================  ====================  ================
Partition interface   Outside (ps)   Setup, SS (ps)    Hold, FF (ps)         Level
====================  =============  ================  ====================  ================
admission in          560            +152.9            +13.2                 slice
admission out         510            +313.5            +47.8                 slice
release in            510            +366.4            +12.7                 slice
ring in / out         444.4          +69.3 / +265.8    +11.8 / +49.0         slice
broadcast in / out    444.4          +80.4 / +143.1    +9.9 / +64.0          slice
``rst_core_n``        444.4          +58.0             +37.6                 slice
``slice_id``          444.4          +476.1            +14.5                 slice
scan in / out         444.4          +456.2 / +177.9   +11.5 / +107.6        slice
ring in / out         444.4          +130.7 / +279.4   +9.3 / +51.9          lease
broadcast in / out    444.4          +42.5 / +181.9    +31.4 (SRAM) / +86.0  lease
gateway in / out      444.4          +247.2 / +304.4   +19.1 / +50.3         lease
``rst_core_n``        444.4          +58.8             +43.4                 lease
``die_id``            444.4          +437.6            +21.6                 lease
scan in / out         444.4          +445.0 / +171.5   +10.6 / +82.7         lease
====================  =============  ================  ====================  ================

The margin marked SRAM ends on an SRAM pin and is an estimate (section
`Estimates and open points`_). In stepping B the slice's broadcast inputs keep
+55.9 ps of setup and its ring outputs +261.4 ps, and its other margins are
within 3.2 ps of the base's. ``make port-margins`` writes the port and the far
end of each margin, and the five thinnest hold margins of each level, to
``build/handoff/port_margins.rst``.


Resets
======

Each clock has an active-low reset pin, released through a two-flop
synchronizer at the top. Its assertion is asynchronous at the synchronizer
only, and the rest of the logic takes the reset at edges of its own clock. A
reset of one domain leaves the others running, and no port accepts a transfer
while the logic behind it is in reset.

``rst_d2d_n`` and ``rst_reg_n`` act at rising edges of their own clocks, so
``clk_d2d`` and ``clk_reg`` must run while these pins are low, for at least two
rising edges before ``rst_core_n`` is released.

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
``scan_out`` of the same bit on the east edge. Chains 24 to 28, 31 and 32
invert, so the tester reads their patterns back inverted.

============  ==================  ============  ====================  ==============
Chain bits    Owner               Clock         Flops a chain         Inverts
============  ==================  ============  ====================  ==============
0 to 5        ``u_slice0``        ``clk_core``  552 (548 in bit 5)    no
6 to 11       ``u_slice1``        ``clk_core``  552 (548 in bit 11)   no
12 to 17      ``u_slice2``        ``clk_core``  552 (548 in bit 17)   no
18 to 23      ``u_slice3``        ``clk_core``  552 (548 in bit 23)   no
24 to 29      ``u_lease``         ``clk_core``  973 (968 in bit 29)   all but bit 29
30, 31        top                 ``clk_core``  1,130 and 1,129       bit 31 only
32            top, gateway        ``clk_d2d``   221                   yes
33            top, register port  ``clk_reg``   86                    no
============  ==================  ============  ====================  ==============

In stepping B the last two chains of each slice (bits 4 and 5, 10 and 11, 16
and 17, 22 and 23) hold 550 flops each. The ECO's two retired flops left the
first of them and its two new flops joined the second. The other chains are
the base's.

The chains of both revisions were traced on the hand-off netlists, and the
simulator shifted a pattern through all 34 of them with the project's scan
shift testbench (own checks of the release run of release 1.1).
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
slice            0.5%    0.20% (1.39 mV)       a clock leaf buffer
lease partition  0.5%    0.31% (2.15 mV)       an estimate bank, south-west corner
top grid         2.5%    2.38% (16.7 mV)       the link FIFOs in the gateway bay
===============  ======  ====================  ===================================

The largest top drop and the largest partition drop add to 2.69%. The die
draws 132.4 mW at the typical corner under the testbench's sustained workload.
Stepping B gives the same drops and power to the precision shown (whole
sign-off of the release run of release 1.1).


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

At sign-off the stepping-B slice has +58.7 ps of setup at SS and +7.2 ps of
hold at FF, and the die of stepping B +125.3 ps and +8.0 ps (release run of
release 1.1). By ``make port-margins`` the stepping-B slice's broadcast inputs
keep +55.9 ps of setup against the base's +80.4 ps, its other margins are
within 4.4 ps of the base's, and the die's port margins are within 0.1 ps.
The paragraph above on the timing models compares the revisions of release
1.0.


SRAM timing headroom
====================

The SRAMs' timing views are typical only, and the memories' real views will
come later. The table gives, for each SRAM type and level, the slack of the
worst path that the SRAM launches (from its clock through its read data) and
of the worst path that it captures (into any other input), with setup at SS
and hold at FF, and what the level can absorb: the largest clock-to-output at
SS and the smallest at FF for the read data, and the largest setup and hold
time for the inputs. A limit is the SRAM figure at which the path's slack
would be zero. The views serve both corners with a 10% derate instead of 5%,
and the limits include it, so a real view fits when 1.05 times its
clock-to-output at SS stays under the SS limit and 0.95 times its
clock-to-output at FF stays over the FF limit ("none" means that hold is met
at any clock-to-output). The typical views give 218 ps of clock-to-output
(239.8 ps at SS and 196.2 ps at FF with the derate) and 50 ps of setup and
hold. Each level was timed on its own hand-off netlist, SPEF and functional
SDC, one corner a session, and the die with its partitions' timing views
(``make sram-headroom``, hand-off build of release 1.1; every figure is an
estimate).

.. list-table::
   :header-rows: 1

   * - Level
     - SRAM (instances)
     - Pins
     - Setup at SS (ps)
     - Limit, SS
     - Hold at FF (ps)
     - Limit, FF
   * - slice
     - fakeregfile_128x64 (4)
     - read data
     - +195.9
     - 435.7
     - +177.2
     - 19.0
   * - slice
     - fakeregfile_128x64
     - inputs
     - +79.0 (read address)
     - 129.0
     - +18.0 (write data)
     - 68.0
   * - slice
     - fakeram7_256x32 (1)
     - read data
     - +349.0
     - 588.8
     - +158.2
     - 38.0
   * - slice
     - fakeram7_256x32
     - inputs
     - +186.6 (write data)
     - 236.6
     - +16.0 (write enable)
     - 66.0
   * - lease
     - fakeram_256x64 (2)
     - read data
     - +527.5
     - 767.3
     - +173.1
     - 23.1
   * - lease
     - fakeram_256x64
     - inputs
     - +59.2 (chip enable)
     - 109.2
     - +11.3 (address)
     - 61.3
   * - lease
     - fakeram7_64x28 (4)
     - read data
     - +16.7
     - 256.5
     - +207.1
     - none
   * - lease
     - fakeram7_64x28
     - inputs
     - +142.7 (chip enable)
     - 192.7
     - +5.8 (write enable)
     - 55.8
   * - die
     - fakeregfile_64x64 (2)
     - read data
     - +565.3 (``clk_core``)
     - 805.1
     - +175.7 (``clk_d2d``)
     - 20.5
   * - die
     - fakeregfile_64x64
     - inputs
     - +431.7 (write enable, ``clk_d2d``)
     - 481.7
     - +22.7 (write data, ``clk_d2d``)
     - 72.7

Stepping B gives the same figures within 0.2 ps. The tight type is the lease
partition's estimate bank. Its read data leaves 16.7 ps at SS on the
partition's worst path (``u_estimate.g_bank[2].u_ram.u_macro/rd_out[27]`` to
``u_engine.held_count[32]``), so its real clock-to-output at SS must stay
under 244 ps, and its write enable keeps 5.8 ps of hold at FF. Every SRAM
clock pin is fed through a clock gate, and the clock arrival counts the
typical view's clock pin capacitance, which a real view will change. The
report in ``build/handoff/sram_headroom.rst`` names the path behind each
figure, gives both checks at both corners for every pin kind, and lists the
pins with no timed path (tied write masks and data bits, unread data).


Estimates and open points
=========================

* The SRAMs have typical timing views only, which serve both corners with
  twice the usual derate. Every path into or out of an SRAM at SS and FF is
  therefore an estimate, in the partitions, in the die and in their timing
  models. Of the port margins above, the one marked SRAM rests on such a path,
  and section `SRAM timing headroom`_ gives what each level can absorb.
* The die's timing models leave out path exceptions that name an endpoint or
  a through pin, which there are the clock-crossing bounds. An arc from a port
  of one clock to a register of another can therefore be tighter in the model
  than in the die itself.
* The SPEF is the flow's extraction and reads more capacitance than
  sign-off's, as shown under Views.
* The IR drop figures count the SRAMs at the requirement's figure, not from a
  measured activity. The stacked drop of release 1.2 is analysed at both
  grades (section `Power, IR drop and the stacked drop`_): 16.71 mV at worst
  against 18.9 mV, at ``u_slice0`` on ``VSS``.
* The 1.0 GHz grade is not signed off: the released bench's ``lease`` case is
  not reached at the grade's 0.996 ns bench period, so its configurations give
  SIGNOFF OPEN, and coverage and mutants are not measured at that grade.
* The slice's drop at 1.0 GHz is 0.48% against 0.5%.
* The die's admission inputs keep +25.4 ps of setup at 1.0 GHz in the
  hand-off views, after the hold buffers that flat timing asks for (section
  `Port margins at both grades`_).


Runs behind the figures
=======================

The figures of section `Release 1.4`_ come from the release run of commit
96b6635, a clean ``make signoff`` that passed sign-off on all ten
configurations and every own check at both grades, from its hand-off build
(``make port-margins``, ``make port-margins-ghz``, ``make sram-headroom`` and
``make sram-headroom-ghz``; the reports are in ``runs/handoff-1.4/``), and
from ``make compare-views`` on that build against release 1.1's hand-off
views, built again from commit c7f2dc8. The figures of section `Release 1.2
and the 1.0 GHz grade`_ come from the
release run of release 1.2 (commit f155a6a), a clean ``make signoff`` whose
900 MHz configurations passed sign-off at every level of both revisions and
whose 1.0 GHz configurations gave SIGNOFF OPEN on the bench's ``lease`` case
only; its own checks passed at both grades. Its hand-off build gave the port
margins, clock figures and SRAM headroom of both grades (``make
port-margins``, ``make port-margins-ghz``, ``make sram-headroom``, ``make
sram-headroom-ghz``; the reports are in ``runs/handoff-1.2/``), and ``make
compare-views`` against release 1.1's hand-off views, rebuilt from commit
c7f2dc8. The other sections give the routed databases of the release run of
release 1.1 (commit c7f2dc8), a clean ``make signoff`` that passed sign-off at
every level of both revisions and every check of the project, where they name
that release. Figures marked release 1.0 come from the release run of commit
5d45f1b.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it gave
   * - whole sign-off, release run of release 1.1
     - The slacks, IR drop and power of ``bpr_slice``, ``bpr_lease``,
       ``bpr_top``, ``bpr_slice_b`` and ``bpr_top_b``. Its own checks gave the
       scan trace and shift of both revisions.
   * - hand-off build of release 1.1
     - ``make handoff`` at the end of the same run. ``make port-margins``,
       ``make sram-headroom`` and ``make compare-views`` against release 1.0's
       hand-off views were run on it.
   * - whole sign-off and hand-off build of commit 5d45f1b (release 1.0)
     - The read-back of the views, the pin tables, the comparison of the
       timing models of the two revisions, and the figures so marked.
