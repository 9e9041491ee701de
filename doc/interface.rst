====================
Runner-BPR Interface
====================

This is what Runner-BPR shows at its ports and registers. Each of the four
slices has an admission port on the south edge and a release port
on the north edge, both on ``clk_core``. The die-to-die link on the west edge
runs on ``clk_d2d`` and the register port on the east edge on ``clk_reg``.
Why the design behaves as it does, and the internal cycle rules behind these
ports, are in the Runner-BPR Specification.

Cycle n is the clock period that starts at rising edge n. An input "in cycle
n" is sampled at the end of cycle n, and a flop loaded at the end of cycle n
shows its new value in cycle n + 1. All outputs of ``bpr_top`` come straight
from a flop. ``adm_rsp_admit``, ``adm_rsp_tag`` and ``d2d_tx_flit`` are 0
while their valid is 0, and ``reg_rdata`` holds the data of the last access.


Ports of bpr_top
================

The admission and release ports of the four slices are packed vectors. Slice
i owns bit i of each one-bit signal and the i-th field of each wider one.

Clocks and resets
-----------------

==============  =====  =====  ==================================================
Port            Dir    Width  Meaning
==============  =====  =====  ==================================================
``clk_core``    in     1      core clock, 1.111 ns
``clk_d2d``     in     1      link clock, 1.000 ns
``clk_reg``     in     1      register port clock, 10.0 ns
``rst_core_n``  in     1      core reset, active low, asserted asynchronously
                              at its synchronizer only
``rst_d2d_n``   in     1      link reset, active low, asserted asynchronously
                              at its synchronizer only
``rst_reg_n``   in     1      register port reset, active low, asserted
                              asynchronously at its synchronizer only
==============  =====  =====  ==================================================

In the ``shift`` mode all three clocks run at 10 ns.

Admission (south, clk_core)
---------------------------

===================  =====  =====  ==============================================
Port                 Dir    Width  Meaning
===================  =====  =====  ==============================================
``adm_req_valid``    in     4      slice i has a request
``adm_req_ready``    out    4      slice i accepts a request
``adm_req_data``     in     160    slice i in ``[40*i +: 40]``
``adm_rsp_valid``    out    4      slice i gives a response
``adm_rsp_admit``    out    4      1 admit, 0 drop
``adm_rsp_tag``      out    104    slice i in ``[26*i +: 26]``, the request's tag
===================  =====  =====  ==============================================

Release (north, clk_core)
-------------------------

===============  =====  =====  ===========================================
Port             Dir    Width  Meaning
===============  =====  =====  ===========================================
``rel_valid``    in     4      slice i takes a release
``rel_data``     in     64     slice i in ``[16*i +: 16]``
===============  =====  =====  ===========================================

Die-to-die link (west, clk_d2d)
-------------------------------

==================  =====  =====  ===============================================
Port                Dir    Width  Meaning
==================  =====  =====  ===============================================
``d2d_tx_valid``    out    1      a flit is sent
``d2d_tx_flit``     out    64     the flit sent
``d2d_tx_credit``   in     1      the peer returns one credit
``d2d_tx_ready``    in     1      the peer's receiver is ready
``d2d_rx_valid``    in     1      the peer sends a flit
``d2d_rx_flit``     in     64     the flit received
``d2d_rx_credit``   out    1      one credit is returned to the peer
``d2d_rx_ready``    out    1      this die's receiver is ready
==================  =====  =====  ===============================================

Register port (east, clk_reg)
-----------------------------

===============  =====  =====  ====================================
Port             Dir    Width  Meaning
===============  =====  =====  ====================================
``reg_req``      in     1      request, four-phase handshake
``reg_write``    in     1      1 write, 0 read
``reg_addr``     in     16     register address
``reg_wdata``    in     32     write data
``reg_ack``      out    1      acknowledge
``reg_rdata``    out    32     read data, 0 after a write
===============  =====  =====  ====================================

Test (east)
-----------

===============  =====  =====  ==================================================
Port             Dir    Width  Meaning
===============  =====  =====  ==================================================
``scan_en``      in     1      scan shift enable, 0 in ``func``, 1 in ``shift``
``test_mode``    in     1      static, 0 in ``func``, 1 in ``shift``
``scan_in``      in     34     chain inputs
``scan_out``     out    34     chain outputs, 0 in RTL
===============  =====  =====  ==================================================

Chain bits ``[6*i +: 6]`` belong to slice i, ``[24 +: 6]`` to the lease
partition, bits 30 and 31 to the top's ``clk_core`` chains, bit 32 to its
``clk_d2d`` chain and bit 33 to its ``clk_reg`` chain. The chains exist only
in the netlist, because the flow stitches them by placement, so in RTL
``scan_in`` is unread.


Field layouts
=============

Admission request and release
-----------------------------

==========  ==========================  ==========  ==============================
Admission   Field                       Release     Field
==========  ==========================  ==========  ==============================
[8:0]       queue                       [8:0]       queue
[13:9]      pool                        [13:9]      pool
[39:14]     tag, returned unchanged     [15:14]     cell count minus one (1 to 4)
==========  ==========================  ==========  ==============================

Pools at or above ``N_POOLS`` are legal values in both.

Ring messages
-------------

Ring messages pass between the partitions and are seen at their ports and
through the registers. A message is 42 bits.

==========  ===========  ===========================================================
Bits        Field        Meaning
==========  ===========  ===========================================================
[41:39]     kind         0 none, 1 REPORT, 2 GRANT, 3 REVOKE, 4 RECLAIM, 5 RETURN
[38:36]     dst          station of the receiver
[35:33]     src          station of the sender
[32:28]     pool         pool
[27:19]     block        block number, or the block count in a REPORT
[18:0]      value        free cells in a REPORT, else 0
==========  ===========  ===========================================================

Station 0 is the lease partition and station i + 1 is slice i.

===========  ==============  ==========================================  ========================================
Kind         Direction       Block field                                 Value field
===========  ==============  ==========================================  ========================================
REPORT       slice to lease  blocks held by the pool, ``B_p[8:0]``       ``free_p`` clamped to 0 .. 2^19 - 1
GRANT        lease to slice  block granted                               0
REVOKE       lease to slice  block to give back when the pool can        0
RECLAIM      lease to slice  block to give back now                      0
RETURN       slice to lease  block given back                            0
===========  ==============  ==========================================  ========================================

Die-to-die flit
---------------

==========  ==============================================================
Bits        Field
==========  ==============================================================
[63:60]     type, 4'h1 for a REPORT (no other type is sent)
[59:57]     sending die (``die_id``)
[56:52]     pool
[51:18]     0
[17:0]      free cells of the pool on the sending die, clamped to
            0 .. 2^18 - 1, counting its unleased blocks at 64 cells each
==========  ==============================================================

A received flit is stored only if its type is REPORT and its die differs from
this die's ``die_id``. Any other flit is dropped and counted in the lease
error count.

Storage words
-------------

A queue record is 64 bits in its bank: occupancy [15:0], peak [31:16], shift
[35:32] (signed, -8 to 7) and drop count [63:36]. Registers show it as two
words.

=======  ===========  =========================================
Word     Bits         Field
=======  ===========  =========================================
0        [31:16]      peak occupancy
0        [15:0]       occupancy
1        [31:28]      threshold shift, signed
1        [27:0]       drop count
=======  ===========  =========================================

A ledger word holds two blocks, the even block 2w in [15:0] and the odd block
2w + 1 in [31:16]. Each half is laid out as follows.

=======  ====================================================
Bits     Field
=======  ====================================================
[15]     held
[14:13]  state, 0 held, 1 revoking, 2 reclaiming
[12:8]   pool
[7:0]    0
=======  ====================================================

A lease table entry reads as one 32-bit word. Bits [31:19] are 0.

=======  ====================================================
Bits     Field
=======  ====================================================
[1:0]    state, 0 free, 1 leased, 2 revoking
[3:2]    slice
[8:4]    pool
[9]      link valid
[18:10]  link, the block granted before this one to the same
         slice and pool
=======  ====================================================

An estimate entry reads with bit 27 as valid and bits [17:0] as the peer's
reported free cells. Its other bits are 0.


Port timing
===========

Admission
---------

A request of slice i is accepted in cycle n0 when ``adm_req_valid[i]`` and
``adm_req_ready[i]`` are both 1. Ready does not depend on valid, and a request
that was not accepted may be changed or withdrawn.

``adm_rsp_valid[i]`` is 1 in cycle n0 + 5, with ``adm_rsp_admit[i]`` and the
request's tag. The admission latency is therefore exactly 5 cycles. Responses
come in order, one for each accepted request, and are not held back.

``adm_req_ready[i]`` is 1 in cycle c when all of these hold:

* slice i is out of reset and its clear sweep has ended,
* fewer than 6 entries of its coalescing buffer are in use in cycle c
  (register 0xC01),
* its register starvation guard is not active in cycle c.

The decision itself, and when it sees the effect of grants and of limit
decreases, is in the Runner-BPR Specification, section Admission.

Release
-------

A release of slice i is taken in each cycle in which ``rel_valid[i]`` is 1.
It has no ready and is not refused, except that releases are ignored during
a core reset and its clear sweep (section `Resets`_). It takes its count from
the queue's occupancy (not below 0) and from the pool's used count (not
below 0). When an admission of the same pool is decided in the cycle in which
the release reaches the used count, the count becomes
``max(0, used + 1 - count)`` in one step, and it never exceeds 65,535. A
release whose pool is at or above ``N_POOLS`` still lowers the occupancy and
leaves the pool counts alone.

For an admission accepted in cycle n0:

* its queue's occupancy includes every release of the queue sampled in cycle
  n0 or earlier, and none sampled later,
* its pool's used count includes every release of the pool sampled in cycle
  n0 + 1 or earlier.

For example, if queue 5 of pool 2 holds 3 cells and a release of two cells of
queue 5 is sampled in the same cycle as an admission of queue 5, the
admission sees an occupancy of 1. A release sampled one cycle later is
already counted in pool 2's used count for that admission, but not in the
queue's occupancy.

Releases that keep landing in one record bank can close ``adm_req_ready``.
The bound is derived in the Runner-BPR Specification, section Releases and the
coalescing buffer.

Register port
-------------

The register port samples its inputs at each rising edge of ``clk_reg`` and
uses a four-phase handshake.

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four steady until it sees ``reg_ack`` at 1.
2. The port raises ``reg_ack`` when the access is done. In the same cycle
   ``reg_rdata`` shows the read data (0 after a write), and it holds that value
   until the next access is done.
3. The host lowers ``reg_req``.
4. The port lowers ``reg_ack``. The host may raise ``reg_req`` again from the
   cycle after it sees ``reg_ack`` at 0.

The latency contains two clock crossings, the broadcast chain and the
target's own timing (section `Register timing`_), so a host waits for
``reg_ack`` and does not count cycles. An access is carried out once, except
around a core reset (section `Resets`_).

Die-to-die link
---------------

Cycles here are cycles of ``clk_d2d``. The link half of the gateway is active
while the link reset, after its synchronizer and one more ``clk_d2d`` flop, is
released and the core reset, passed through two ``clk_d2d`` flops that the
link reset also clears, is released. After a link reset alone it is therefore
active from the fifth rising edge of ``clk_d2d`` after ``rst_d2d_n`` rises,
and ``d2d_rx_ready`` rises at the 21st. The inputs ``d2d_rx_valid``,
``d2d_rx_flit``, ``d2d_tx_credit`` and ``d2d_tx_ready`` pass one pin flop
each, so a value at the pins in cycle t acts in t + 1. Credits count free
entries of the receiver's 64-entry FIFO.

* ``d2d_rx_ready`` is 0 while the link half is inactive and in its first 16
  active cycles, and 1 after.
* The link is up in cycle t (``link_up``) when ``d2d_rx_ready`` is 1 in t and
  ``d2d_tx_ready`` was 1 in t - 1.
* The sender sends in cycle t when the link is up, it holds at least one
  credit and a flit waits in its head register. ``d2d_tx_valid`` and the flit
  then show in t + 1. The head register is filled one cycle ahead from the TX
  FIFO, so a flit shows on ``d2d_tx_valid`` at the earliest two cycles after
  the first cycle in which the synchronized write pointer of the core side
  counts it. The TX path holds 65 flits, 64 in the FIFO and one in its head
  register, before ``gw_tx_ready`` falls.
* The sender's credits are 0 after a cycle in which the link is down.
  Otherwise, at the end of t, they lose one for a send in t and gain one for a
  ``d2d_tx_credit`` at 1 in t - 1.
* A flit with ``d2d_rx_valid`` at 1 in t is written into the RX FIFO if the link
  is up in t + 1, and discarded otherwise.
* The receiver owes 64 credits after a cycle in which the link is down. While
  the link is up it drives ``d2d_rx_credit`` at 1 in t + 1 for each cycle t in
  which it owes credits, one credit a cycle, and its debt grows by one for each
  entry that the core side frees, as seen through the read pointer
  synchronized into ``clk_d2d``.
* While ``link_up``, registered in ``clk_d2d`` and synchronized into ``clk_core``
  by two flops, is 0, the core side empties the RX FIFO and shows no flit on
  ``gw_rx_valid``.

A peer must send no flit without a credit. The 16-cycle hold-off covers a round
trip of the link of up to 16 cycles, the wires and the peer's pin flops
included, so that a flit sent before the link went down is discarded rather
than written. It also leaves the core side time to flush the RX FIFO, so each
side starts with 0 credits and receives one a cycle for each of the peer's 64
entries.

This die sends only REPORT flits, at the rate given in the Runner-BPR
Specification, section Free-space estimate and the die-to-die link. A report
that finds the lease partition's gateway register still full is skipped, and
the next report of that pool replaces it.


Register map
============

Bits [15:12] of the address select the target.

===========  ====================================================
Target       Registers
===========  ====================================================
0 to 3       slice 0 to 3, bits [11:0] as below
4            lease partition, bits [11:0] as below
5            top registers
6 to 15      none, reads return 0 and writes are ignored
===========  ====================================================

Each access gets a response. A read of an address without a register returns
0, and a write to it, or to a read-only register, is ignored. Read-only fields
that are narrower than 32 bits read with 0 above them.

Slice registers
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Address [11:0]
     - Access
     - Content
   * - 0x000 to 0x3FF
     - RW
     - record of queue ``addr[9:1]``, word ``addr[0]`` (section `Storage words`_)
   * - 0x400 to 0x4FF
     - RO
     - ledger word ``addr[7:0]``, blocks ``2*addr[7:0]`` and ``2*addr[7:0] + 1``
   * - 0x800 + 2p
     - RO
     - [9:0] ``B_p``, blocks held by pool p
   * - 0x801 + 2p
     - RO
     - [31] ``revoke_pending_p``, [30] ``reclaim_p``, [15:0] ``U_p``, cells used
   * - 0xC00
     - RO
     - [31:16] ``N_POOLS``, [1:0] slice number
   * - 0xC01
     - RO
     - [3:0] coalescing buffer entries in use, 0 to 8
   * - 0xC02
     - RO
     - cells admitted since reset, 32 bits, wraps, counted at the end of the
       cell's A4 (n0 + 4)
   * - 0xC03
     - RO
     - cells dropped since reset, 32 bits, wraps, counted at the end of the
       cell's A4 (n0 + 4)
   * - 0xC04
     - RO
     - ring messages refused by the lease agent (GRANTs to a pool at or above
       ``N_POOLS``, REVOKEs for a pool with a revoke pending or out of range,
       other kinds), 32 bits, wraps. Ignored RECLAIMs are not counted.

The pool registers exist for p below ``N_POOLS``. A write of record word 0
replaces occupancy and peak with the written values, and a write of word 1
replaces shift and drop count. A record write leaves the pool counters alone.
After a core reset all records, ledger words and counters read 0.

Lease partition registers
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Address [11:0]
     - Access
     - Reset
     - Content
   * - 0x000 to 0x1FF
     - RO
     - 0
     - lease table entry of block ``addr[8:0]``
   * - 0x400 to 0x4FF
     - RO
     - 0
     - estimate entry of die ``addr[7:5]``, pool ``addr[4:0]``
   * - 0x800
     - RW
     - 64
     - LOW, a REPORT below it asks for a grant
   * - 0x801
     - RW
     - 256
     - HIGH, a REPORT at or above it allows a revoke
   * - 0x802
     - RW
     - 32
     - FREE_LOW, revokes only while fewer blocks are free
   * - 0x803
     - RW
     - 64
     - RESERVE, grants only while the pool's estimate reaches it
   * - 0x804
     - RW
     - 2048
     - TIMEOUT, cycles before a revoke becomes a RECLAIM
   * - 0x810
     - RO
     - 512
     - [9:0] free blocks of the die
   * - 0x811
     - RO
     - 0
     - error count (unexpected RETURNs and messages, dropped flits), 32 bits, wraps
   * - 0x812 + s
     - RO
     - 0
     - [8:0] blocks held by slice s, s from 0 to 3

The five thresholds are full 32-bit registers, read back as written and
compared at full width. Under a TIMEOUT below 65,536 a revoke is reclaimed once
its age reaches TIMEOUT cycles, at the reclaim scan's next visit of its pool,
however large TIMEOUT is. A TIMEOUT of 65,536 or more never turns a revoke into
a RECLAIM.

A REPORT at or above HIGH leads to a revoke only while fewer than six blocks of
the die are revoking, counted from the REVOKE until the lease has taken the
block's RETURN (Runner-BPR Specification, section Revoke pacing). At any HIGH,
software therefore reads at most six lease table entries in the revoking state
and at most six pools with revoke-pending set. A pool passed over in this way
is revoked at a later REPORT. A reclaimed pool holds its place among the six
until its used count is within its lowered limit and its RETURN has been taken,
also while cells of its own keep arriving.

Under overload a TIMEOUT of 65,536 or more gives up rebalancing. No revoke is
then reclaimed, so a revoked pool that its traffic keeps full holds its place
for as long as the overload lasts. In the base revision the pool returns the
block only once 64 of its cells are free beyond those in the admission
pipeline. In stepping B the revoke-pending bit stops admissions one block below
the limit, so releases alone let the pool return, but a full pool without
releases holds its place. Six pools held in this way stop every REVOKE of the
die until one of them returns.

The error count 0x811 counts RETURNs that do not match a revoking table entry,
messages from an unknown source or of another kind than REPORT and RETURN, and
dropped flits. The estimate entry of this die's ``die_id`` is not written and
the engine skips it. It reads 0 unless it was written while ``die_id`` had
another value.

Top registers
-------------

=========  ======  =====  ==============================================
Address    Access  Reset  Content
=========  ======  =====  ==============================================
0x000      RW      0      [2:0] ``die_id``, the number of this die
0x001      RO      0      [0] ``link_up``, synchronized into ``clk_core``
=========  ======  =====  ==============================================

``die_id`` returns to 0 on each core reset, so the host writes it after each
one (section `Resets`_). The lease partition takes it through a register, so
flits, the own-die filter and the skipped estimate entry use a new value from
two cycles after the write's issue cycle.

Register timing
---------------

A partition sees a request as a one-cycle ``cfg_req_valid`` in cycle r and
answers with a one-cycle ``cfg_rsp_valid``. Every write is answered with data
0, and a write to a read-only address is answered like a flop register. Cycle
s is the first cycle of the clear sweep (section `Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Access
     - Issue
     - Response
   * - slice or lease flop register, and every address without a register
     - none
     - r + 1, with the value of cycle r, also during the sweep. A threshold
       write acts from r + 1.
   * - slice record, 0x000 to 0x3FF
     - enters A1 of its bank in a cycle e from r + 1 on and not before
       s + 256, by the slot rules of the Runner-BPR Specification, section
       Record banks
     - e + 5, so r + 6 without contention. A read returns the record with every
       operation that entered the bank before it merged in.
   * - slice ledger, 0x400 to 0x4FF
     - the first cycle x from r + 1 on and from s + 256 on in which the ledger
       queue is empty and the ledger is not in the write phase of an update
     - x + 2, with the word of cycle x
   * - lease table, 0x000 to 0x1FF
     - the first cycle x from r on and from s + 256 on in which the engine does
       not use the entry's macro
     - x + 2, with the entry of cycle x
   * - lease estimate, 0x400 to 0x4FF
     - the first cycle x from r on and from s + 64 on in which the engine does
       not read the banks and the holding register does not write the entry's
       bank
     - x + 2, with the entry of cycle x
   * - top, targets 5 to 15
     - the issue cycle c0 of the register port
     - c0 + 1. A write of ``die_id`` takes effect at the end of c0.

When the engine uses the table macros and the estimate banks is given in the
Runner-BPR Specification, section Lease engine.


Partition ports
===============

Both partitions are hardened blocks. All outputs of a partition come
straight from flops, and while its ``rst_core_n`` is 0 they are all 0. Every
data output of the slice is 0 while its valid is 0.

bpr_slice
---------

.. list-table::
   :header-rows: 1
   :widths: 42 8 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - clock, synchronous reset from the top's pipeline
   * - ``slice_id``
     - in
     - 2
     - slice number, tied at the top and registered on entry
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - chains
   * - ``adm_req_valid``, ``adm_req_ready``, ``adm_req_data``
     - in, out, in
     - 1, 1, 40
     - admission request
   * - ``adm_rsp_valid``, ``adm_rsp_admit``, ``adm_rsp_tag``
     - out
     - 1, 1, 26
     - admission response
   * - ``rel_valid``, ``rel_data``
     - in
     - 1, 16
     - release
   * - ``ring_tx_valid``, ``ring_tx_msg``, ``ring_tx_ready``
     - out, out, in
     - 1, 42, 1
     - message to the ring station
   * - ``ring_rx_valid``, ``ring_rx_msg``, ``ring_rx_ready``
     - in, in, out
     - 1, 42, 1
     - message from the ring station
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``
     - in
     - 1, 1, 16, 32
     - register request from the broadcast chain
   * - ``cfg_rsp_valid``, ``cfg_rsp_rdata``
     - out
     - 1, 32
     - register response to the return chain

bpr_lease
---------

.. list-table::
   :header-rows: 1
   :widths: 42 8 10 40

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core_n``, ``scan_en``
     - in
     - 1
     - as in the slice
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - chains
   * - ``ring_*``, ``cfg_*``
     -
     -
     - as in the slice
   * - ``gw_tx_valid``, ``gw_tx_flit``, ``gw_tx_ready``
     - out, out, in
     - 1, 64, 1
     - flit into the gateway's TX FIFO
   * - ``gw_rx_valid``, ``gw_rx_flit``, ``gw_rx_ready``
     - in, in, out
     - 1, 64, 1
     - flit out of the gateway's RX FIFO
   * - ``die_id``
     - in
     - 3
     - from the top register, registered on entry

A ring or gateway transfer takes place in a cycle in which its valid and
ready are both 1. A partition that is not addressed by a register request
keeps ``cfg_rsp_valid`` and ``cfg_rsp_rdata`` at 0.


Resets
======

Each reset pin is released through a two-flop synchronizer, and its assertion
is asynchronous at the synchronizer only. The rest of the logic resets
synchronously. A reset of one domain leaves the others running, and no port
accepts a transfer while the logic behind it is in reset. For ``rst_core_n``,
cycle s starts at the fourth rising edge of ``clk_core`` after the pin rises,
and the clear sweep takes cycles s to s + 255.

``rst_d2d_n`` and ``rst_reg_n`` act at rising edges of their own clocks, so
``clk_d2d`` and ``clk_reg`` must run while these pins are low, for at least
two rising edges before ``rst_core_n`` is released.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During reset and sweep
     - After
   * - ``adm_req_ready``
     - 0 from the third rising edge after the pin falls until cycle s + 255
     - may be 1 from cycle s + 256, by the ready rule
   * - ``adm_rsp_valid``
     - 0 from the third rising edge after the pin falls. An admission without a
       response by then gets none, and its cell is discarded.
     - responses for admissions accepted from s + 256
   * - ``rel_valid``
     - each release sampled from the cycle in which the pin falls to cycle
       s + 255 is ignored
     - taken from cycle s + 256
   * - register port
     - a request waits without ``reg_ack`` until the core side is out of reset,
       then runs. Flop registers answer during the sweep, and SRAM words wait
       for it (section `Register timing`_) and read cleared.
     - normal
   * - die-to-die link
     - ``d2d_rx_ready`` 0, the link is down and both FIFOs are emptied
     - as after a link reset, once the hold-off has passed

After a core reset each pool holds 0 blocks, so admissions are dropped until
the first grants arrive. The first REPORT of pool p of each slice falls due in
cycle s + 256 + 32p, and its GRANT follows a few tens of cycles later. The
traffic manager never releases a cell admitted before the reset.

A register access in flight when the pin falls is either done before the reset
takes hold, and its effect may then be cleared, or carried out again after it.
An access whose answer reached the port before the reset is acknowledged once,
with that answer. An access not yet answered is carried out again after the
reset and acknowledged once, with the answer of that second run. Either way
the host sees one ``reg_ack`` for the request, and the next request gets its
own answer.
The host therefore writes ``die_id`` and any other setting again after each
core reset. It may raise that request while ``rst_core_n`` is still low. The
port then carries it out within the first cycles after s, long before the
first d2d report at s + 256.

Link reset alone
----------------

From the second rising edge of ``clk_d2d`` after ``rst_d2d_n`` falls,
``d2d_rx_ready``, ``d2d_tx_valid`` and ``d2d_rx_credit`` are 0, and both
gateway FIFOs are emptied. The peer sees the link down, clears its credits and
discards arriving flits. ``d2d_rx_ready`` rises after the hold-off of section
`Die-to-die link`_, and once the link is up each side returns 64 credits. A
flit that arrives in the first cycle after the reset ends is discarded,
because the link is not yet up.

The core keeps running. Admissions, releases, the ring and the register port
are unaffected, ``link_up`` reads 0, the lease skips a d2d report while its
gateway register is still full, and the stored peer estimates keep their last
values until new reports replace them.

Register port reset alone
-------------------------

From the second rising edge of ``clk_reg`` after ``rst_reg_n`` falls,
``reg_ack`` and ``reg_rdata`` are 0 and ``reg_req`` is not sampled. ``reg_req``
is sampled again from the fourth rising edge after ``rst_reg_n`` rises. The
core side issues nothing while it sees the reset. An access in flight while it
sees the reset runs to its end, so a write takes effect, and its response is
dropped. A request raised in the first cycle after the reset ends is carried
out once that earlier access has finished. Nothing else is affected.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An admission and a release of one queue in one cycle
     - The release comes first, for the occupancy and the pool count (section
       `Release`_).
   * - An admission and a release of different queues in one bank in one cycle
     - The admission takes the bank's read slot and the release waits in the
       coalescing buffer. Neither outcome changes, only ``adm_req_ready`` can.
   * - Several releases of one queue
     - Their counts add, and their order does not matter.
   * - A register read of a record during traffic
     - It returns the record with every admission and drained release that
       entered the bank before it, and without releases still in the coalescing
       buffer. Each word is read whole, but two words read one after the other
       may straddle traffic.
   * - A register write of a record during traffic
     - It replaces the word at its A4. Operations that entered the bank before
       it are overwritten, later ones build on the written value. The pool
       counters do not change.
   * - A register read of a pool register or counter during traffic
     - It returns the value of the cycle in which the request reaches the
       slice.
   * - RETURN and RECLAIM of one block crossing on the ring
     - The slice ignores the RECLAIM, the lease frees the block on the RETURN,
       and the block is returned once.
   * - A GRANT and a REPORT for one pool
     - A REPORT carries the pool's values of the cycle in which it is loaded. A
       GRANT handled in that cycle or later shows only in the next REPORT of
       the pool. The lease may therefore decide once
       on a REPORT that does not yet count its last GRANT.
   * - A RETURN start and a GRANT for its pool handled in one cycle
     - Both apply, so ``B_p`` is unchanged.
   * - A RETURN start and a RECLAIM for its pool handled in one cycle
     - The RECLAIM is ignored and not counted, and ``B_p`` falls by one.
   * - A REVOKE for a pool with a revoke pending
     - The slice ignores it and counts it in 0xC04. The lease never sends one.
   * - A write of LOW, HIGH, FREE_LOW, RESERVE or TIMEOUT while the lease engine
       decides
     - The decision at m + 3 uses the value of that cycle, and a write acts
       from the cycle after the request reaches the lease partition.
   * - A received flit and the lease engine reading the estimate of its pool
     - A REPORT popped in cycle m sees every flit written into the banks up to
       m. A flit that waits in the holding register in m + 1 and m + 2 is
       written after the reads.
   * - A register read of a table, estimate or ledger word while its SRAM is busy
     - The read waits as section `Register timing`_ gives and returns the
       value of its issue cycle.
   * - A write of ``die_id`` while reports are sent
     - Flits loaded from two cycles after the write's issue cycle carry the
       new number.
   * - A reset of one domain
     - Section `Resets`_.


Stepping B
==========

Stepping B keeps every pin, clock, reset and register address of the base.
What a user sees differently is one admission rule, the timing of a RETURN and
one register word.

* While pool p of a slice has a revoke pending and not reclaimed (bits 31:30
  of 0x801 + 2p read 10), its admissions are decided against ``64 * (B_p - 1)``
  cells instead of ``64 * B_p``. A REVOKE popped by the slice in cycle m
  lowers the limit for the decision made in m + 2 and later. A RETURN or
  RECLAIM of the pool lowers ``B_p`` and ends the lowering in the same cycle,
  so the limit in force does not move. The Runner-BPR Specification, section
  Stepping B, gives the outcome of each cell in A2 to A4 at each of these
  events.
* A revoked pool starts its RETURN at the first visit of the return pointer at
  which ``U_p <= 64 * (B_p - 1)`` (or ``U_p <= 64 * B_p`` once reclaimed),
  whatever cells of the pool are in flight, when the transmit register and the
  ledger queue allow it as in the base.
* 0x800 + 2p reads ``{revoke_pending_p, reclaim_p, 20'b0, B_p}``, all from the
  same cycle, so one read gives the limit in force. 0x801 + 2p is unchanged.

Every other behaviour, the lease partition and the top are those of the base.
