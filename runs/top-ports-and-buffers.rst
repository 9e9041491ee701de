=======================================
Port hold and repair buffers of the top
=======================================

These runs rebuilt the top alone from its placement on, against the routed
partitions of commit 273f1cc, and measured each layout with the flow's own
reports, ``signoff run --only slack,electrical`` and the flat-timing check.
The first change fixes how the flow reads its port budgets, and the second
takes out most of the buffers that the top's repairs added.

Port hold
=========

The Second whole sign-off runs record left a gap open. On the scan input
``scan_in[30]`` into ``u_reg_port.rdata_core_q[23]`` the flow read about 12 ps
more hold at FF than flat timing. Both count the port budgets from a reference
register near the mean clock arrival, and the constraints pick that register
when they are read. We suspected the flow's session, which loads SS and FF
together and so picks a register that suits both corners.

We read the final database of the top in sessions that differ only in the
corners loaded and in whether the constraints were read before or after the
parasitics. Offsets are from the mean arrival of the top's ``clk_core``
registers at FF (217.9 ps), taken midway between early and late, and the last
column is the hold slack of the ``scan_in[30]`` path at FF.

=========================  ===========  ==================  ==============  ==========
Session                    Corners      Constraints read    Reference       Path (ps)
=========================  ===========  ==================  ==============  ==========
as the flow ran            SS and FF    before the wires    +8.7 ps         16.4
                           FF           before the wires    +8.7 ps         16.4
                           SS and FF    after the wires     -0.8 ps         6.9
                           FF           after the wires     0.0 ps          8.1
flat check as it runs      FF, flat     before the wires    -4.4 ps         2.6
                           FF, flat     after the wires     -2.5 ps         5.5
=========================  ===========  ==================  ==============  ==========

The corner mix moves the FF reference by under a picosecond, so it is not the
cause. The order is. The route, ECO and final stages read the constraints right
after loading the database, when the timer has no wires, and the register they
picked then stood 8.7 ps after the mean at FF and 10.6 ps at SS once the wires
were in. Every input therefore looked 9 ps better for hold and 11 ps worse for
setup than sign-off found it, which is also why the flow's setup at SS trailed
sign-off's by 11.6 ps. The clock tree stage already read them after its
placement estimate.

Flat timing counts the partitions' 19,000 registers into its mean as well,
which lies 2.5 ps before the top's own, and it also picks its reference before
the parasitics are read. It stays about 5 ps stricter on port hold than the
flow and sign-off.

The route stage now reads the constraints after the global-route estimate, the
ECO stage after extracting, and the final stage after reading its SPEF. The
route stage's hold repair then mended the path, which ends well above its 5 ps
margin because the repair also pads ends that already meet it (tool notes in
``tools/``).

=========================================  ==========  ============  ============
``scan_in[30]`` to ``rdata_core_q[23]``    Before      Order fixed   Both changes
=========================================  ==========  ============  ============
flow, SS and FF loaded                     +16.4 ps    +46.3 ps      +42.8 ps
sign-off, shift mode at FF                 +6.1 ps     +46.7 ps      +43.3 ps
flat timing, shift mode at FF              +2.6 ps     +42.1 ps      +38.2 ps
=========================================  ==========  ============  ============

Sign-off's worst hold before and after::

   hold/shift/FF 0.006109 ns (at least 0), scan_in[30] to u_reg_port.rdata_core_q[23]$_SDFFE_PP0P_/SI
   hold/shift/FF 0.014208 ns (at least 0), u_station_slice2.u_tx_fifo.entry_q[1][15]$_SDFFE_PP0P_/QN
                 to u_station_slice2.u_tx_fifo.entry_q[1][21]$_SDFFE_PP0P_/SI

Clock of the register bay
-------------------------

The 43 ps quoted for the register bay is the whole hold window of that path in
flat timing, the capture clock's late arrival (241.1 ps) against the
reference's early one (198.1 ps). Of it, about 30 ps are the 5% derates on the
two clock paths, 4.4 ps the flat reference below the top's mean, and only
8.0 ps the bay's own offset from that mean.

That offset is not an aim of the tree. The tree balances each channel and bay
to the latest partition, pin plus insertion delay, within 10 ps, in steps of
one delay buffer, and the bay came out at the late end. The port budgets'
mean is not what it balances to. After the placement change below, the same
balance left the bay's flops 3.7 to 5.4 ps before the mean at FF. We left the
tree as it is, since either offset lies within the balance tolerance and the
bay's other paths run to slice 3, whose registers see the clock later still.

Repair buffers
==============

The top placed 4,410 buffers on 8,961 synthesized cells. We counted them with
``scripts/buffer_classes.tcl``, which follows each buffer up to the driver of
its net and down to the sinks, and measures the reach from the driver to the
farthest sink. Hold buffers come from the final database.

About half of them came from the repairs' edge rule for wires over hardened
blocks.
By default the repairs ask about 70 ps edges of every net that crosses a
partition, against switching neighbours, although no limit of ours asks for
it. The timing-driven placement met that with a repeater about every 30 um,
which added 24.5% to the top's cell area, and gave 158 nets from the
partitions' outputs to their port buffers a second buffer. The
placement stage now sets the repairs to the libraries' and constraints' limits
alone, and the setting stays with the database. The timing-driven placement
then added 8.0%.

========================================  ==============  ==============  ==============  ==============
Buffers by the nets they serve            Placed before   Placed after    Final before    Final after
========================================  ==============  ==============  ==============  ==============
ports                                     723             565             572             565
ring hops                                 641             500             533             403
ring station links and logic              719             275             658             298
register broadcast and return             889             253             646             251
scan chains                               417             234             359             253
resets                                    144             89              105             82
test controls                             365             267             257             267
other logic between registers             512             207             439             209
hold                                      \-              \-              714             895
total                                     4,410           2,390           4,283           3,223
========================================  ==============  ==============  ==============  ==============

What is left follows from the strip's length and the ring, with the reach of
the nets after the change:

* Ring hops span one or two slice pitches (105 to 210 um, 118 um on average)
  and carry about one buffer per 40 um.
* Broadcast and return stages each cover one pitch (105 um). ``die_id`` runs
  from the register port to the lease partition in one cycle (565 um, 8 or 9
  buffers a bit).
* The scan ports stand on the east edge, 13 to 431 um from the partitions'
  scan pins, and the top's two ``clk_core`` chains reach 603 um.
* ``scan_en`` and ``test_mode`` feed about 2,950 scan flops and partition pins
  over 605 um.
* The core reset leaves its stage at the clock pin for copies at both ends
  (343 um), and each copy reaches over its station and stage (110 to 165 um).
* Each port keeps its own buffer in the 8 um rims.

Two stations do not stand in the channel east of their partition. The lease
station sits in the rim over slice 0 (its flops at 264 um, its channel at
161 um) and slice 3's in the rim over slice 3 (520 against 582 um), and a
part of stage 3 leans towards stage 2. Each is one register stage on a ring or
broadcast path and may settle anywhere along it. By the channel positions, the
lease station's ring wires come to about 14,200 um where it stands and
13,900 um in its own channel. Fencing the stations' flops into their channels
made things worse at placement (5,751 buffers and -226 ps of setup), since the
lease station's 818 flops take three fifths of the room that its 8.4 um
channel offers at the placement density.

Hold buffers rose from 714 to 895. The order fix lets the flow see the port
paths as sign-off does, and the shorter data paths after the change need more
hold delay between the top's own registers.

=============================  ======  ===========  ============
Hold buffers serve             Before  Order fixed  Both changes
=============================  ======  ===========  ============
FIFO macro inputs              281     282          207
input ports                    142     138          132
output ports                   95      78           97
partition pins                 23      102          99
registers of the top           173     183          360
=============================  ======  ===========  ============

Other ideas were judged at placement and dropped. Estimating the wires with
the resistance that the routed top's long nets show (M6, or 17.5 ohm/um) gave
4,535 and 4,771 buffers, and a lower price on area for speed 4,329. Keeping
none of the timing-driven placement's buffers left 2,024 but -121 ps of placed
setup, and the routed top then had 1,665 pins over the edge rule for the ECO
stage to mend. A fanout limit of 20 made the ``scan_en`` tree larger. A hold
margin just under zero in the clock tree and route stages saved 49 hold
buffers, but the ECO stage added the rest on extracted wires.

Results
=======

=============================================  ==============  ==============  ==============
Figure                                         Before          Order fixed     Both changes
=============================================  ==============  ==============  ==============
flow setup at SS                               +96.1 ps        +107.2 ps       +108.7 ps
flow hold at FF                                +15.0 ps        +14.7 ps        +14.5 ps
sign-off setup                                 +107.7 ps       +108.3 ps       +108.1 ps
sign-off hold                                  +6.1 ps         +14.4 ps        +14.2 ps
flat setup, functional mode at SS              +23.2 ps        +23.2 ps        +23.2 ps
flat hold, worst                               +2.6 ps         +7.1 ps         +7.1 ps
flat hold across a partition boundary          +6.2 ps         +15.5 ps        +12.7 ps
buffers added at placement                     4,410           4,410           2,390
first global routes, tracks over               16,506          16,506          2,563
placed cells, final                            13,763          13,830          12,628
design area, partitions included               44,635 um2      44,642 um2      44,495 um2
=============================================  ==============  ==============  ==============

Placed cells leave out fill, decap and taps. The worst flat hold after the
change lies inside the lease partition and is its own. Sign-off's slew and
capacitance checks pass at every corner, with the slowest edge now 196 ps at
SS at a ring station's register against the 320 ps limit. The top's channel
check and the scan shift through all 34 chains pass on the new layout.

Not checked
===========

The whole sign-off was not run, so DRC, LVS, IR drop and the clock checks of
the new layout are open, and its GDS was not drawn again. The flat-timing check
still reads its constraints before the parasitics and still counts the
partitions' registers into its mean. The partitions keep the edge rule in their
own repairs. Crosstalk is not analysed at any level, so the sharper edges that
the rule gave had no check behind them, and none covers the slower edges now.
