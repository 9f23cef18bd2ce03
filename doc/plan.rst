.. ==========================================================================
.. plan.rst : specification of the ipu tile with floorplan and clocking
.. ==========================================================================

==================================
Planigale-IPU input port: the plan
==================================

1. Design
=========

The ``ipu`` tile is one input port of a 64-port dragonfly switch. It takes one
256-bit flit per cycle from the port's link layer, stores it in one of four
virtual channels (VCs) of 128 slots, chooses an output for every head flit
with a UGAL-style adaptive choice, and sends granted flits to the crossbar.
The chip places 64 tiles, one per port. This tile is built flat in ASAP7 and
closed at 1.0 GHz at the SS corner (0.63 V, 100 C).

The route of a head flit is chosen while the flit travels to its bank and is
written into its header before the bank write. The request to the allocator
therefore carries a route that was computed before allocation. The ports,
formats and rules seen from outside are given in the interface
specification. This document gives the implementation: units, pipeline,
memories, clocks, floorplan, power and budgets.

2. Units
========

The RTL has one module per file. SRAMs and clock gates are behind wrappers,
and the reset pipeline is a unit of its own.

====================  ==============================================================
unit                  function
====================  ==============================================================
``ipu_reset``         two reset register stages, internal reset and output block
``ipu_link_rx``       input register, owed-credit counts and credit return
``ipu_write_path``    three delay stages, route insertion into head flits
``ipu_config``        configuration packets, registers, table access, reply flits
``ipu_route``         table lookup, candidates, costs and the choice, with
                      ``ipu_congestion`` (broadcast register and view) and
                      ``ipu_pending`` (pending count per output)
``ipu_vc_buffer``     eight banks, pointers, staging registers, tail flag rows,
                      grant to bank enables and the read mux, with
                      ``ipu_route_queue`` and ``ipu_xbar_if`` (requests, output
                      register)
====================  ==============================================================

Only tail flags are stored: a slot holds a head exactly when the flit before
it in the VC was a tail.

A queued packet's route must be known before its head is read, because the
request carries it. The route is therefore kept twice: in the head flit's
header in the bank, and in the VC's route queue of 128 entries, which is
pushed when the route is set and popped when the packet's tail is granted.

The size parameter is ``NONMIN_CANDIDATES``, legal from 2 to 4. Each
candidate adds a 256-to-1 read of the congestion view and a pending-count
read. The parameter is set from the first synthesis to come nearest 50,000
cells (section 10).

3. Pipeline and latency
=======================

The head flit of a packet that finds its VC empty and gets an immediate grant
moves as follows. Cycle 0 is its cycle on the ``lk_`` pins.

=====  =================  ======================================  ===================
cycle  flit               route unit                              crossbar side
=====  =================  ======================================  ===================
0      captured in IR
1      delay stage 1      table read, candidates from the random
                          register, configuration values sampled
2      delay stage 2      minimal port and VC, view and pending
                          reads, base costs
3      delay stage 3      forwarding, compare, choice, route      request register
                          register                                loaded
4      bank write, route                                          ``xb_req`` on pins
       in header
5                                                                 grant at 550 ps
                                                                  enables the bank
6      bank read data,
       read mux, output
       register
7                                                                 flit on ``xb_flit``
=====  =================  ======================================  ===================

The latency is exactly the 7-cycle limit, so no stage can be added. The choice
loop closes in cycle 3 alone: a route set in cycle *t* counts in the
comparison of cycle *t* + 1 by forwarding of the last two route sets, and in
the pending counters one cycle later.

A write goes to its bank in cycle 4 unless a grant reads that bank in the
same cycle. The write then goes to the VC's staging register, which drains
into the bank in the next cycle through a local mux. One staging register per
VC is enough, because consecutive flits of a VC alternate banks and the read
of that VC moves to the other bank in the next cycle. The late grant drives
only the bank ``ce``, ``we`` and the read-versus-write address select. Both
address values, the write data and the next cycle's read mux select come from
registers.

4. Memories
===========

The tile holds ten macros. The kit gives them typical views only, so their
timing carries a 10% derate and every figure that rests on them is an
estimate.

=============================  ===============  =============  =====  ===========================
instance                       macro            size (um)      count  use
=============================  ===============  =============  =====  ===========================
``u_bank_v{0..3}_{even,odd}``  fakeram7_64x256  33.25 x 46.80  8      flits of VC v, even and odd
``u_group_table``              fakeram7_256x32  8.36 x 42.00   1      minimal port by group
``u_local_table``              fakeram7_64x28   14.63 x 6.00   1      minimal port by switch
=============================  ===============  =============  =====  ===========================

Read data arrives 218 ps after the clock (240 ps derated). Every input needs
50 ps of setup and of hold. The kit ships no behavioural model of these
macros, so models are kept with the testbench.

5. Clocks, reset and test
=========================

The clocks of the two modes are given below. Both enter on port ``clk``.

=============  =====  ========  =========================  ==================
clock          mode   period    uncertainty (setup, hold)  ``scan_en``
=============  =====  ========  =========================  ==================
``core_clk``   func   1000 ps   30 ps, 5 ps                0 by case analysis
``shift_clk``  shift  10000 ps  30 ps, 5 ps                free, 4 ns budget
=============  =====  ========  =========================  ==================

Every cell and net carries a 5% derate, early and late, and the macros 10%.

The clock tree is built from ``clk`` with BUFx12 (LVT) at every level, in
clusters of at most 24 sinks within 25 um, with levels balanced. Clock wires
are estimated on M5 and routed on M4 to M7. The 608 clock gates are sinks of
the upper tree, and each drives a subtree of its own. A macro clock pin
loads 25 fF, as much as 40 register clock pins, so the ten macro clock pins
are taken off the root before the tree is built. Each is then driven by a
BUFx12 of its own beside the pin, fed one level above the nearest leaf
buffer of the ungated tree: from the net that feeds that leaf buffer's
parent, so the macro is clocked one stage ahead of the leaf's registers.
Clock wires over 50 um are then rebuffered.

The tree builder leaves the registers spread over about 120 ps at SS, the
latest at the far corners of the L, so the rest of the tree is delayed to
meet them. The balance target lies 25 ps below the latest register. In up
to four rounds, every subtree whose registers all arrive more than 12 ps
before the target gets BUFx12 stages in front of its root, as many as bring
its registers' mean to the target without its latest register passing the
target by more than 25 ps. A subtree that holds one macro and no register
is aimed 35 ps ahead of the target. On the base's final layout of run
signoff-fifth the macros are clocked 27.8 to 40.5 ps ahead of the
registers' mean arrival at SS, 18.1 to 29.2 ps at TT and 12.4 to 22.9 ps
at FF. This offset sets the hold margin of the macros' inputs. Port
budgets count from the registers' mean arrival.

The tree builder gives its root nets a rule of double spacing, which the
detailed route keeps. After it, the clock stage gives every tree net with a
pin over 70 ps at SS a second driver and a route on M5 to M7, so that every
clock pin stays under 80 ps at SS. The clock stage, the post-route repair
and the ECO take the double-spacing rule off every net before they route
again, so the nets that they route are held to the layers' own spacing.

The reset is synchronous. ``rst_n`` is registered once near its pin and
fanned out through a second register stage. ``xb_req``, ``xb_valid`` and
``lk_credit`` are forced low from the first stage, and the initial credits
are returned 20 cycles after release, so the link layer, which leaves reset
no later than 16 cycles after release, holds no credit until then.

All flops are scan flops in eight chains, stitched by placement after global
placement. ASAP7 scan flops have no asynchronous reset and only an inverting
output, so the chains invert. Clock gates are ICGx1 cells with their test
enable tied to ``scan_en``. The gated groups are the eight congestion view
slots, the staging registers, the tail flag rows, the route queue
rows, the delay stages, the configuration registers and the output register.
Bank and table ``ce`` are forced low while ``scan_en`` is 1.

``scan_en`` changes only under the shift clock, and the shift mode times
it with the 4 ns port budget. Its hold is counted from the registers' mean
clock arrival, and its tree reaches the SE pins nearest the port before
the clock of the latest registers (58.6 ps short on the routed tree of run
signoff-fifth). The post-route repair therefore puts a buffer and delay
cells between the port and the tree until every path from the enable
holds 10 ps. On the final layout of that run a BUFx2 and two HB4xp67 gave
37.3 ps at FF, and the tree reaches its pins 90.2 ps (FF) to 3.2 ns (SS)
after the port.

6. Floorplan
============

6.1 Outline
-----------

The outline is an L whose bounding box is 3:2 (width to height). The
northeast notch, 40% of the width by 50% of the height, belongs to the link
layer. The L's area is therefore 0.8 of its bounding box. Utilization counts
standard cells, taps and macros over the L's area and is 53% at RTL freeze.

The first estimate was 8,500 um2 of standard cells with repair and clock
buffers, and 12,888 um2 of macros, for an L of about 40,400 um2.

The RTL is frozen at commit 258343f. Its placed trial netlist (run
place-trial) holds 9,369.8 um2 of standard cells and taps and 12,887.7 um2
of macros, 22,257.5 um2 in all, so the core L at 53% needs 41,995 um2. The
outline is fixed at 696 rows of 0.27 um, the nearest even row count, which
keeps every corner of the L on the site grid (0.054 x 0.27 um).

=====================  ==========================
figure                 value
=====================  ==========================
bounding box           281.88 x 187.92 um
bounding box area      52,970.9 um2
notch                  112.752 x 93.96 um
notch corner           (169.128, 93.96)
L area (die)           42,376.7 um2
core L (0.54 um in)    41,870.5 um2
utilization at freeze  53.2% (22,257.5 um2)
=====================  ==========================

The clock tree, hold repair and routing add cells after freeze, so the
final utilization is higher. Later RTL changes need a reason from a
report, a review finding or a failing test.

Changes after freeze:

- Eight copies of the route unit's VC register, one for each congestion
  view slot (16 flops). Reason: the sign-off run of the first final layout
  (run signoff-final) missed setup by 76.3 ps on the fanout of the single
  ``s2_vc`` register across the 64 view columns; run route-vc-copies.

6.2 Regions
-----------

The floorplan follows the flit path from the notch to the south edge.
Coordinates are in um from the southwest corner of the 281.88 x 187.92 outline.

==================  =====================  ===========================================
region              place                  contents
==================  =====================  ===========================================
congestion strip    x 0 to 46              ``cg_`` register, view slots, candidate
                                           muxes, and at its east side both tables,
                                           the pending counters and the choice
bank spine          x 46 to 132.5          banks of VC 0 to 2, one VC per row, even
                                           column at x 46 (MY), 20 um channel, odd
                                           column at x 99.25 (R0)
route column        x 132.5 to 169.1,      input register beside the ``lk_`` pins,
                    y 47 to 188            delay stages, configuration
southeast bay       x 194.8 to 281.9,      banks of VC 3 across a 20 um channel,
                    y 46.6 to 94           flush with the notch and the east edge
output strip        x 132.5 to 281.9,      final read mux, output register, route
                    y 0 to 46.6            queues, flags, requests, credits
==================  =====================  ===========================================

The macro pins lie on one edge, so each bank is turned to face its channel,
where the VC's staging register and pair read mux sit. The spine's rows start
flush with the north edge and are 14 um apart, which leaves 15.6 um at its
south end for the 3-to-1 read mux. Only one 256-bit read bus then crosses to
the output strip. A bank stands flush with the core edge or at least 14 um
from it, because shorter rows beside a macro get no taps.

The 256-bit buses turn the inner corner twice: the write bus leaves the input
register westward into the spine and southward into the bay, and the read bus
leaves the spine for the south pins. M5 to M7 are free over the macros and
carry the long bus segments. The table address crosses the spine in cycle 1,
where there is slack, so the cycle 2 path stays in the congestion strip.

6.3 Pins
--------

Pins stand on the edges below, in bus order. Pins of vertical edges are on
M4 and M6, and those of horizontal edges on M5 and M7.

==================================================  ========================
ports                                               edge
==================================================  ========================
``lk_flit``, ``lk_sb``, ``lk_valid``                notch, west (inner) edge
``lk_credit``                                       notch, south (inner) edge
``xb_*``, ``clk``, ``rst_n``, ``scan_*``            south edge
``cg_*``                                            west edge
==================================================  ========================

The clock pin stands below the spine channel with ``xb_grant`` beside it, so
the farthest bank enable is about 190 um from the grant pins.

7. Power grid
=============

The grid uses M1 and M2 rails, straps on M5 and M6 (5.4 um apart), M7 and
M8 (10.8 um) and M9 (21.6 um), and a macro grid on M5 over the macros' M4
supply pins. M8 and M9 carry power only. Signals use M1 to M7. The static
drop must stay within 2.5% of the supply per rail, with 4 mW per bank and
1.5 mW per table macro on top of the cells' power at the workload. The
block's supply pins are its M9 straps, 13 for each supply, and the sign-off
run feeds the grid over those pins; modelled bump positions are not given to
it.

The sign-off run of the first final layout (run signoff-final) found 4.1%
on VDD and 5.7% on VSS. The VDD drop lay on the last rail below the VC 3
banks: the core straps stopped at a 2 um macro halo, 5 nm short of that rail,
which then had no via over 40 um. The VSS drop lay at the local table, 6 um
tall, whose macro straps met a single VSS M6 strap, with the next M7 strap up
to 10 um away. The grid halo is now 1 um, inside the 2 um row cut, the M7 and
M8 straps stand twice as dense, and the local table stands two rows lower, so
that two M6 straps of each supply cross it. On the next final layout the
sign-off run read 1.69% on VDD and 1.65% on VSS (run signoff-vc-copies).

8. Timing budgets
=================

The paths below set the floorplan. Times are at SS with 30 ps of setup
uncertainty.

============================================  ====================  ===================================
path                                          budget                limit on the layout
============================================  ====================  ===================================
``xb_grant`` pin to bank ``ce``               1000 - 550 - 30 - 55  banks within about 200 um of the
                                              = 365 ps              grant pins, one gate of logic
bank read to output register                  about 700 ps          read buses muxed in the channels
table read, view read, base cost              about 700 ps          tables, view and cost in the
                                                                    congestion strip
choice loop (cycle 3)                         one cycle             forwarding, compare and route
                                                                    register at the strip's east side
grant to request and pointer registers        about 400 ps          request logic beside the south pins
``lk_`` pins to IR, ``cg_`` pins to register  570 ps, 420 ps        registers beside their pins
output register to ``xb_`` pins               470 ps                output strip beside the south pins
============================================  ====================  ===================================

Hold at the macro inputs needs 55 ps plus 5 ps of uncertainty at FF. Hold
buffers must stay under 8% of cell area, so the banks are clocked slightly
early within the port-skew window and delay cells fix the rest.

The second revision may change only 4% of the instances with the clock tree
frozen, and must meet 10 ps of hold uncertainty and 100 ps of data
transition. The base is therefore repaired with 5 ps of extra hold margin at
macro inputs and on shift paths, and to about 100 ps of transition on the
256-bit buses and select trees, while it is signed off at its own 5 ps and
150 ps.

9. Verification
===============

The testbench is self-checking and is written from the interface
specification. Its reference model predicts every output in every cycle:
flit order and contents, the route of every head, the request sequence,
credits and replies. Two Murphi models check the link credit protocol and the
VC buffer pipeline before their RTL (section 9.1). The sign-off command
checks the bench on the RTL and the netlists, coverage and mutants.

9.1 Protocol models
-------------------

``make model`` runs the Murphi models with rumur. Their sizes, results and
what they leave out are recorded with the run records.

10. Size
========

The first synthesis gave the cell counts below for each legal value of the
size parameter, at an ABC delay target of 700 ps. Cells include the clock
gates and the ten macros.

=====================  ========  ===========  ==========
``NONMIN_CANDIDATES``  cells     flops        area (um2)
=====================  ========  ===========  ==========
2                      55,634    11,276       7,408.6
3                      56,951    11,299       7,547.8
4                      60,042    11,322       7,860.2
=====================  ========  ===========  ==========

The tile is built with two candidates, the value nearest 50,000 cells. The
count lies 11% above it, mostly in the VC buffer's 256-bit muxes, which
ASAP7 builds from AND-OR cells, and in 608 clock gates.
