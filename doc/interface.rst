.. ==========================================================================
.. interface.rst : ports, formats, registers and rules of the ipu tile
.. ==========================================================================

=====================================
Planigale-IPU input port: interface
=====================================

1. Overview
===========

The ``ipu`` tile is the input port of a 64-port dragonfly switch. It accepts
one 256-bit flit per cycle from the port's link layer into four virtual
channels (VCs) of 128 slots each, chooses an output port and output VC for
every head flit, writes that route into the head flit, requests the switch
allocator and sends granted flits to the crossbar. Configuration arrives as
in-band packets and is answered by a reply packet through the crossbar.

All ports are synchronous to ``clk`` and sampled on its rising edge. Cycle
*n* below is the clock period that starts at rising edge *n*. A value "in
cycle *n*" is the value on the pin during that period.

2. Ports
========

The tile has the ports below. Widths are in bits. Vectors are little endian.

=================  =====  =====  ======================================================
port               dir    width  function
=================  =====  =====  ======================================================
``clk``            in     1      core clock, 1.0 GHz in mode func, 100 MHz in mode shift
``rst_n``          in     1      synchronous reset, active low
``lk_flit``        in     256    flit from the link layer
``lk_sb``          in     16     sideband of ``lk_flit`` (section 3.2)
``lk_valid``       in     1      ``lk_flit`` and ``lk_sb`` hold a flit
``lk_credit``      out    4      one pulse per freed slot, bit *v* for VC *v*
``xb_flit``        out    256    flit to the crossbar
``xb_sb``          out    16     sideband of ``xb_flit``
``xb_valid``       out    1      ``xb_flit`` and ``xb_sb`` hold a flit
``xb_req``         out    4      request, bit *v* for VC *v*
``xb_req_route``   out    32     route of each request, bits 8v+7 to 8v for VC *v*
``xb_req_tail``    out    4      the requested flit is the tail of its packet
``xb_grant``       in     4      grant of the request of the previous cycle
``cg_data``        in     256    congestion broadcast, eight outputs
``cg_slot``        in     3      which eight outputs ``cg_data`` covers
``cg_valid``       in     1      ``cg_data`` and ``cg_slot`` hold a broadcast
``scan_en``        in     1      scan shift enable, 0 in mode func
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ======================================================

Every output is driven from a register, except ``scan_out``, which is the
last flop of each chain. In the RTL ``scan_out`` is tied to 0, because the
chains are stitched after placement.

3. Formats
==========

3.1 Head flit header
--------------------

The first 32 bits of a head flit form its header. Bits 255 to 32 are payload
and pass unchanged, except in configuration packets (section 7).

======  ==================  ==========================================================
bits    field               meaning
======  ==================  ==========================================================
7:0     ``dst_group``       destination group
13:8    ``dst_switch``      destination switch within its group
19:14   ``dst_terminal``    terminal port on the destination switch
23:20   ``type``            0 data, 1 configuration, 2 configuration reply, others data
29:24   ``route_port``      output port of this switch, written by the tile
31:30   ``route_vc``        output VC, written by the tile
======  ==================  ==========================================================

A head flit leaves the tile with ``route_port`` and ``route_vc`` replaced by
the route chosen here. Types 2 to 15 are handled exactly as type 0.

3.2 Sideband
------------

``lk_sb`` and ``xb_sb`` have the same layout. Bits 15 to 4 are reserved. They
are ignored on ``lk_sb`` and driven 0 on ``xb_sb``.

======  ========  ===========================================================
bits    field     meaning
======  ========  ===========================================================
1:0     ``vc``    VC of the flit: input VC on ``lk_sb``, output VC on ``xb_sb``
2       ``head``  first flit of a packet
3       ``tail``  last flit of a packet (a single-flit packet has both)
======  ========  ===========================================================

3.3 Request route
-----------------

Each 8-bit field of ``xb_req_route`` holds ``port`` in bits 5:0 and ``vc`` in
bits 7:6, the same route that the granted flit carries in its header.

4. Link input and credits
=========================

4.1 Flit input
--------------

A flit is accepted in every cycle in which ``lk_valid`` is 1 and the tile is
out of reset (section 9). Flits of one VC arrive in packet order: a head, then
body flits, then a tail. Packets of different VCs may interleave flit by flit.
The link layer sends on a VC only while it holds a credit for that VC and
spends one credit per flit. A flit sent without a credit, or a body flit
without an open packet on its VC, is a protocol error whose result is
undefined.

4.2 Credit return
-----------------

The tile keeps an owed-credit count for each VC. It is loaded with 128 at
reset and grows by one for each slot that is freed in a cycle:

* a flit of the VC is read from its bank on a grant, in the grant's cycle;
* a configuration flit that is not stored (section 7.4) is consumed, in the
  fourth cycle after its cycle on the ``lk_`` pins.

Both can happen in one cycle for one VC, and both are counted. In every cycle
in which credit return is enabled and a VC's count, with the slots freed in
that cycle added, is not zero, the count falls by one and ``lk_credit[v]`` is
1 in the next cycle. A credit therefore reaches the pins one cycle after its
slot is freed, at the earliest, and the count never loses a slot. Credit return is enabled from cycle R+19 (section
9), so the 128 initial credits of each VC are on the pins in cycles R+20 to
R+147.

5. Routing
==========

5.1 Minimal route
-----------------

A data head is routed with the configuration registers of section 8. Let
``g``, ``s`` and ``t`` be its ``dst_group``, ``dst_switch`` and
``dst_terminal``, and ``vin`` its input VC.

==========================================  ============================  ==========
case                                        minimal port                  output VC
==========================================  ============================  ==========
``g`` = own group and ``s`` = own switch    ``t`` (eject)                 ``vin``
``g`` = own group, ``s`` != own switch      local table entry ``s``,      see below
\                                           bits 5:0
``g`` != own group                          group table entry ``g``,      see below
\                                           bits 5:0
==========================================  ============================  ==========

Where the packet does not eject, the output VC is 0 on a terminal port
(``terminal`` = 1) and ``vin`` + 1 on a network port, held at 3. Raising the
VC at every hop orders the channel dependencies. With nonminimal routing
only at the terminal port, the longest path (global, local, global, local)
uses VCs 0 to 3, so the network cannot deadlock.

5.2 Nonminimal candidates and choice
------------------------------------

The choice is made only for a head for which ``ugal_enable`` = 1,
``terminal`` = 1 and ``g`` != own group. For every other data head the route
is the minimal one.

The tile has ``NONMIN_CANDIDATES`` = *N* candidates per head (2 to 4, built
with 2). Candidate *i* is entry ``L[4i+3:4i]`` of the global port list, where
``L`` is the 16-bit random register in the cycle after the head's cycle on the
pins. ``L`` holds 16'hACE1 in cycle R+2 (section 9) and then takes, at every
rising edge, ``{L[14:0], L[15] ^ L[14] ^ L[12] ^ L[3]}``. It advances in every
cycle out of reset, whether or not a head arrives.

All candidates use the output VC of the minimal route. For a port *p* and VC
*c* the base cost is ``B(p,c) = V(p,c) + P(p)``, with the congestion view *V*
of section 6 and the pending count *P* of section 5.3. The costs are

* minimal: ``Cm = B(pm, c)``,
* candidate *i*: ``Ci = 2 * B(pi, c) + bias``,

computed without overflow. If ``Cm`` is greater than ``threshold`` and some
``Ci`` is less than ``Cm``, the route is the candidate with the least ``Ci``,
the lowest *i* among equals. Otherwise it is the minimal route.

5.3 Pending count
-----------------

``P(p)`` counts the packets that are queued in the tile for output *p*. For a
head on the ``lk_`` pins in cycle *h* it is exactly

  *P(p)* = (number of routes to port *p* set by packets whose flit was on the
  ``lk_`` pins before cycle *h*) − (number of head flits with ``route_port``
  = *p* on ``xb_flit`` with ``xb_valid`` = 1 in cycles up to *h* + 1).

A route is set by a data head (its chosen route) and by the tail of a
configuration packet (its reply's route, section 7.3). Both count from the
cycle of that flit on the pins. The choice of one head therefore counts in the
comparison of the next head, one cycle later. Every route counts once, and the
count is reset to 0.

5.4 Order of decisions
----------------------

Heads are routed in the order of their cycles on the pins, one per cycle,
whatever their VCs. Configuration changes take effect as stated in section
7.2.

6. Congestion view
==================

A broadcast with ``cg_valid`` = 1 and ``cg_slot`` = *k* covers outputs 8k to
8k+7. Output 8k+j takes ``cg_data[32j+31:32j]``:

======  ================================================================
bits    meaning
======  ================================================================
5:0     outstanding credits of output VC 0
11:6    outstanding credits of output VC 1
17:12   outstanding credits of output VC 2
23:18   outstanding credits of output VC 3
31:24   downstream occupancy of the output, from its returning credits
======  ================================================================

The view entry of output *p* and VC *c* becomes the sum of its outstanding
credits and the occupancy, a 9-bit value. Every entry resets to 0. A head on
the ``lk_`` pins in cycle *h* sees every broadcast of cycles up to *h*, and
none later.

7. Configuration
================

7.1 Packets
-----------

A configuration packet is a packet whose head has ``type`` = 1, on any VC.
Its head carries the reply route and a tag. Each later flit of the packet,
the tail included, carries one command.

Header of a configuration head, beyond section 3.1 (``dst_`` fields unused):

======  ===============  ===============================================
bits    field            meaning
======  ===============  ===============================================
37:32   ``reply_port``   output port of the reply
39:38   ``reply_vc``     output VC of the reply
47:40   ``tag``          returned in the reply
======  ===============  ===============================================

Command flit:

======  =============  ============================================================
bits    field          meaning
======  =============  ============================================================
1:0     ``op``         0 none, 1 write, 2 read, 3 malformed
3:2     ``target``     0 register, 1 group table, 2 local table, 3 malformed
11:4    ``addr``       register number or table entry
63:32   ``data``       write data (local table: bits 27:0)
======  =============  ============================================================

Bits of a configuration head or command flit that no field names are ignored.

A command is malformed when ``op`` = 3, ``target`` = 3, the register does
not exist or is read-only on a write, or a local table address is above 63.
A malformed command changes nothing and sets the reply's error flag. A
command with ``op`` = 0 is not counted and is never malformed, whatever its
other fields hold. A malformed read leaves the reply's read data as it was.

7.2 Execution
-------------

A command on the ``lk_`` pins in cycle *c* executes in cycle *c* + 1. A
register or table written there is seen by every head on the pins from cycle
*c* + 1, and by no earlier head. A read returns the value after every earlier
command. Commands of packets on different VCs execute in their order on the
pins. Each VC has its own packet context, so interleaved configuration
packets on several VCs do not disturb one another.

7.3 Reply
---------

The tail of a configuration packet is replaced by a single-flit reply packet
(head and tail) in the tail's own slot of the same VC. The reply is built
after the tail's command has executed. It leaves through the crossbar like a
data packet, with the route taken from ``reply_port`` and ``reply_vc`` and no
table lookup. Its header and fields:

=======  ==============  ======================================================
bits     field           value
=======  ==============  ======================================================
19:0     ``dst_``        0
23:20    ``type``        2
29:24    ``route_port``  ``reply_port``
31:30    ``route_vc``    ``reply_vc``
47:40    ``tag``         tag of the head
55:48    ``count``       commands executed, malformed ones included, modulo 256
56       ``error``       some command of the packet was malformed
95:64    ``rdata``       data of the last read command (a local table entry in
                         bits 27:0, with bits 31:28 0), 0 if none
39:32    \-              0
63:57    \-              0
255:96   \-              0
=======  ==============  ======================================================

A configuration packet of a single flit gives a reply with ``count`` = 0.

7.4 Slots and credits
---------------------

The head and every body flit of a configuration packet are consumed and not
stored. Their credits are owed as in section 4.2. The tail's slot holds the
reply and is freed when the reply is read.

8. Registers
============

Registers are 32 bits wide. Unlisted bits read 0 and ignore writes.
Register numbers above 6 are malformed.

=====  ==========  ======  ====================================================
reg    name        access  fields (reset value 0 unless given)
=====  ==========  ======  ====================================================
0      ``id``      r       32'h4950_5501
1      ``place``   rw      7:0 own group, 13:8 own switch, 16 ``terminal``,
                           17 ``ugal_enable``
2      ``ugal``    rw      7:0 ``bias``, 19:8 ``threshold``
3-6    ``glist``   rw      global port list: register 3+m holds entries 4m to
                           4m+3 in bits 5:0, 13:8, 21:16 and 29:24
=====  ==========  ======  ====================================================

The group table has 256 entries of 32 bits and the local table 64 entries of
28 bits. Both are SRAMs without reset. Every entry that a data head uses must
be written before that head arrives, since an unwritten entry reads an
undefined value.

9. Reset
========

``rst_n`` passes two register stages. Let cycle *A* be the first cycle in
which ``rst_n`` is 0, and cycle *R* the first later cycle in which it is 1.
The internal reset is active in cycles *A* + 2 to *R* + 1 and clears every
register that has a reset value, so a reset discards every flit, request,
reply and credit in the tile. SRAM contents are kept.

* ``xb_req``, ``xb_valid`` and ``lk_credit`` are 0 in cycles *A* + 1 to
  *R* + 1, and stay 0 after it until the tile has a flit or credit to send.
* ``xb_grant``, ``lk_valid`` and ``cg_valid`` are ignored in cycles *A* + 2
  to *R* + 1. Grants in cycles *A* - 1 to *A* + 1 read their flits, which
  the reset discards.
* The first credit is on ``lk_credit`` in cycle *R* + 20 (section 4.2).

``rst_n`` must be 0 for at least 4 cycles. Four cycles keep the internal
reset active until every grant that answers a request from before cycle *A*
has reached the output register, so no flit from before the reset leaves
after it.

The link layer's credit counters must be cleared by a reset that is active
whenever ``rst_n`` is 0 and that ends no later than cycle *R* + 16. The link
layer then holds no credits when the first credit returns, and sees all of
them. The link layer must never reset its credit counters while ``rst_n``
stays 1, because the tile would keep the slots that those credits stand for.

A reset cuts every packet whose head has left the tile, and the grants of
cycles *A* - 1 to *A* + 1 send no flit. The allocator must release every
output VC that this input holds in every cycle in which ``rst_n`` is 0. The
next hop then holds the cut packet's head without its tail, so its input port
must be reset with the tile.

10. Crossbar side
=================

10.1 Requests
-------------

In each cycle, ``xb_req[v]`` = 1 asks for one flit of VC *v*, with its route
on ``xb_req_route`` and its tail flag on ``xb_req_tail``. While ``xb_req[v]``
is 0 both fields of VC *v* are 0. The request is registered, so it cannot see
the grant that answers the previous cycle's request. Each cycle's request
therefore describes the flit after the one requested in the previous cycle,
as if that one had been granted.

10.2 Grants and declines
------------------------

``xb_grant[v]`` = 1 in cycle *n* + 1 grants the request of VC *v* in cycle
*n*. At most one bit of ``xb_grant`` is 1. The granted flit is on
``xb_flit`` in cycle *n* + 3.

If ``xb_req[v]`` = 1 in cycle *n* and ``xb_grant[v]`` = 0 in cycle *n* + 1,
the flit is declined. The request of VC *v* in cycle *n* + 1 is then void.
It must not be granted, a grant of it in cycle *n* + 2 is ignored, and it
does not count as declined. In cycle *n* + 2 the tile shows the declined
flit's request again. A grant of a VC whose request in the previous cycle was
0 or void is ignored. No flit is sent twice or skipped.

A stream of flits on one VC with a grant in every cycle leaves at one flit per
cycle.

10.3 Flit output
----------------

A granted flit appears on ``xb_flit`` and ``xb_sb`` with ``xb_valid`` = 1 for
one cycle. Its ``xb_sb.vc`` is the output VC of its packet's route. In cycles
without a flit, ``xb_valid`` is 0 and ``xb_flit`` and ``xb_sb`` keep their
last values, except that after a reset they may hold a flit that the reset
discarded.

10.4 Packet ownership
---------------------

The allocator reserves an output VC from the grant of a packet's head to the
grant of its tail, which ``xb_req_tail`` marks. It may grant a head to an
output VC only while no other packet holds it. Flits of one input VC leave in
their order of arrival, and packets never interleave on one input VC.

11. Shared resources
====================

The table below gives the outcome wherever two requests meet on one
resource in one cycle.

===========================  ==================================================
meeting                      outcome
===========================  ==================================================
bank write and read of one   the read is served, the write waits one cycle in
bank                         the VC's staging register; data is unchanged
grant and staging drain      cannot meet: a VC's consecutive reads and writes
                             alternate between its two banks
table write and head lookup  cannot meet: one flit per cycle reaches the
                             table stage, and the write is seen by later heads
two register writes          executed in the order of their flits on the pins
slot freed and config flit   both counted in the owed-credit count
consumed on one VC
route set and head sent for  both applied to ``P(p)``
one port
broadcast and view read      the read sees broadcasts up to the head's cycle
                             on the pins (section 6)
===========================  ==================================================

12. Timing and throughput
=========================

=================================================  ===========
figure                                             value
=================================================  ===========
head flit, ``lk_`` pins to ``xb_`` pins, VC empty  7 cycles
and grant immediate
grant to flit on ``xb_flit``                       2 cycles
flit input rate                                    1 per cycle
head decisions                                     1 per cycle
=================================================  ===========

A head on the ``lk_`` pins in cycle 0 that finds its VC empty is requested in
cycle 4. With a grant in cycle 5 it is on ``xb_flit`` in cycle 7. Every later
flit can be requested from the fourth cycle after its cycle on the ``lk_``
pins, and a reply from the fourth cycle after its tail's.
