.. ==========================================================================
.. integration.rst : notes for placing the ipu tile in the switch
.. ==========================================================================

=======================================
Planigale-IPU input port: integration
=======================================

1. Placement in the switch
==========================

The switch places 64 ``ipu`` tiles, one per port. Each tile is an L whose
northeast notch holds the port's link layer beside its SerDes. The link
layer's flits enter on the notch's west edge and its credits leave on the
notch's south edge. The crossbar, the switch allocator, the clock root and
the test controller are at the chip centre, so the south edge carries the
crossbar ports, the clock, the reset and scan. The congestion broadcast
enters on the west edge. No other edge has pins.

Routing inside the tile uses M1 to M7. M8 and M9 carry power only, and the
top level may route its own power over the tile on them. The notch
(x from 169.128 um, y from 93.96 um, to the box's corner) holds no cell,
wire or obstruction of the tile, and the LEF abstract leaves it open on
every layer.

The pin map below gives each port's edge, layers and span, from the LEF
abstract of the final layout of run signoff-third (the same abstract as those of runs signoff-empty and clock-repair). Neighbouring bits alternate between the two
layers named, and every pin centre lies on a track of its layer. The
supply pins are the tile's vertical M9 straps, 1.6 um wide at a pitch of
21.6 um for each net, which the top level's grid must reach.

==================================  ============  ==========  ==========================
ports                               edge          layers      span (um)
==================================  ============  ==========  ==========================
``cg_data``, ``cg_slot``,           west          M4, M6      y 2.36 to 185.55
``cg_valid``
``lk_flit``, ``lk_sb``,             notch west    M4, M6      x 168.88, y 95.15 to 186.73
``lk_valid``
``lk_credit``                       notch south   M5, M7      y 93.71, x 170.65 to 173.65
``scan_in``, ``scan_out``           south         M5, M7      x 69.71 to 83.86
``scan_en``                         south         M5          x 84.78
``rst_n``                           south         M5          x 86.75
``clk``                             south         M5          x 89.24
``xb_grant``                        south         M5, M7      x 91.50 to 93.01
``xb_flit``, ``xb_sb``,             south         M5, M7      x 133.74 to 280.67
``xb_valid``, ``xb_req``,
``xb_req_route``, ``xb_req_tail``
``VDD``, ``VSS``                    over the L    M9          13 vertical straps each
==================================  ============  ==========  ==========================

2. Clock and reset
==================

``clk`` runs at 1.0 GHz in functional mode and at 100 MHz during scan
shift. Port timing is budgeted against the mean clock arrival at the tile's
registers, so the top-level clock tree must deliver ``clk`` to the tile's
pin with the insertion delay that the tile's timing model states.

The table gives the clock insertion delay from ``clk`` to the tile's
register and SRAM clock pins on the final layouts of run signoff-third,
one ``make signoff`` from an empty build folder (base and ECO), with extracted parasitics and without
derates, as measured by the project's clock tree report. The ECO revision keeps the base's tree, so its figures differ
only by the loading of its added cells.

==========  ================================  ================================
corner      base, min / mean / max (ps)       ECO, min / mean / max (ps)
==========  ================================  ================================
SS          500.5 / 541.0 / 567.6             500.7 / 545.7 / 572.9
TT          374.2 / 403.4 / 421.7             374.3 / 406.6 / 425.2
FF          302.4 / 325.3 / 342.1             302.5 / 327.7 / 342.5
==========  ================================  ================================

The reset is synchronous and active low. It must be 0 for at least four
cycles. The tile's reset must also reset the link layer's credit counters,
and the link layer must leave reset no later than 16 cycles after ``rst_n``
rises. The tile returns its first credit 20 cycles after ``rst_n`` rises,
so the link layer then holds no stale credit and sees every returned one. A
link layer that leaves reset later loses the initial credits of the tile and
never sends.

3. Switch allocator
===================

The allocator must follow the request rule of the interface specification
(section 10). In short:

* a grant in cycle *n* + 1 answers the request of cycle *n*;
* when a live request is not granted, the same VC's request in the next
  cycle is void and must not be granted, and the declined flit is requested
  again one cycle later;
* an output VC is reserved from the grant of a packet's head to the grant of
  its tail, which ``xb_req_tail`` marks, so packets never interleave on one
  output VC;
* at most one ``xb_grant`` bit is set in a cycle;
* the allocator must release every output VC that this input holds in
  every cycle in which ``rst_n`` is 0. A reset cuts every packet whose head
  has left the tile, and the grants of cycles *A* - 1 to *A* + 1 send no
  flit (interface specification, section 9). The next hop then holds the
  cut packet's head without its tail, so its input port must be reset with
  the tile.

The tile ignores a grant that breaks the first two rules. With a grant in
every cycle one VC streams at one flit per cycle.

4. Bring-up
===========

After power-up the group and local tables hold undefined values. Software must
write the registers ``place``, ``ugal`` and ``glist`` and every table entry
that data packets will use before it sends them, with configuration packets
addressed to the port. Configuration packets may be sent at any time,
interleaved with data on other VCs. Their replies are source-routed, so they
work before any table entry is written.

Nonminimal routing must be enabled only on terminal ports (``terminal`` = 1),
where packets enter the network. Network ports route minimally and raise the
VC at every hop, which keeps the network free of deadlock with four VCs.

5. Timing at the boundary
=========================

The table gives the port budgets of the functional mode, counted from the
mean clock arrival at the tile's registers. The minimum delay of every input
is 0 ps. In shift mode every port has 4 ns.

==========================================  ========  =========
ports                                       kind      budget
==========================================  ========  =========
``lk_flit``, ``lk_sb``, ``lk_valid``        input     400 ps
``rst_n``, ``scan_en``, ``scan_in``         input     400 ps
``xb_grant``                                input     550 ps
``cg_data``, ``cg_slot``, ``cg_valid``      input     550 ps
``lk_credit``, ``scan_out``                 output    400 ps
``xb_flit``, ``xb_sb``, ``xb_valid``,       output    500 ps
``xb_req``, ``xb_req_route``,
``xb_req_tail``
==========================================  ========  =========

Inputs are budgeted with a ``BUFx2_ASAP7_75t_L`` driver and outputs with a
10 fF load.

``scan_en`` is held at 0 in the functional mode, so its 400 ps there are
not timed. It changes between shift and capture under the shift clock, and
the shift mode times it with its 4 ns at every pin that it drives: the SE
pins of the scan flops and the clock gates, and the SRAM enable gates. The
timing models are of the functional mode and carry no arc for it. On the
base's final layout of run signoff-fifth its tree reaches those pins
90.2 ps (FF) to 3.2 ns (SS) after the tile's pin.

6. Hand-off views
=================

``make views`` writes the views below into ``build/ipu/views/`` from the
final database, and ``make gds`` writes ``build/ipu/final.gds``. The ECO
revision has the same views under the same names in
``build/ipu_eco/views/`` (``make eco-views``), and its GDS in
``build/ipu_eco/final.gds``.

==========================  ================================================
file                        contents
==========================  ================================================
``ipu.lef``                 abstract, every occupied layer blocked inside
                            the L, the notch left open
``ipu_ss.lib`` and so on    timing model at SS, TT and FF
``ipu.v``, ``ipu_pg.v``     netlist, without and with supply pins
``ipu_ss.spef`` and so on   extracted parasitics for each corner
``ipu_func.sdc``,           constraints of each mode as read with the
``ipu_shift.sdc``           clock tree built
==========================  ================================================

Each timing model is written in a session with only its own corner loaded,
because a session with several corners gives every model the slow
clock-to-output. The models are written from constraints without a
driving cell on the clock port, which would otherwise be counted into every
arc. They carry no uncertainty or derate, so the top applies its own once.
The ECO revision's models and mode constraints are written with its hold
uncertainty of 10 ps and data transition limit of 100 ps read after the
tile's constraints. Only its SDC files show them, because a timing model
holds neither.
The kit's extraction rules hold one corner, so the three SPEF files are
equal. Every figure that rests on the macros' typical-only views is an
estimate. The GDS holds the standard cells as instances, and the three
macros as black boxes, since the platform has no layout for them.

``make handoff`` collects the GDS (as ``ipu.gds``) and the views of each
revision into ``build/handoff/ipu/`` and ``build/handoff/ipu_eco/``. Each
folder gets ``manifest.txt``, with a line per file that gives its name,
size in bytes, SHA-256 and the commit of the checkout. The commit ends in
``-dirty`` when the checkout held uncommitted changes. The collection stops
with an error, and leaves no folder, when any view is missing or empty.

Every sign-off run checks that the LEF abstract and the three timing
models of each revision, committed under ``views/ipu/`` and
``views/ipu_eco/``, equal the built files. Their first line says that they
are generated. After a new final layout, ``make views-commit`` copies the
built files there.

7. Revisions
============

Two revisions are handed off. The base revision ``ipu`` is timed with
5 ps of hold uncertainty and a data transition limit of 150 ps. The ECO
revision ``ipu_eco`` meets 10 ps of hold uncertainty and 100 ps of data
transition, for the top level's jitter figures and the next stepping's
aging rule. It is the base's final layout with hold and slew buffers
added and a few cells resized. Its clock tree, SRAM places, pins and
outline are those of the base, so both revisions share one LEF abstract,
one pin map and one floorplan at the top. Their timing models differ in
the delays of the repaired paths. The table compares the two final
layouts of run signoff-third.

==================================  ===============  ===============
figure                              ``ipu``          ``ipu_eco``
==================================  ===============  ===============
hold uncertainty                    5 ps             10 ps
data transition limit               150 ps           100 ps
clock transition limit              80 ps            80 ps
standard cells, fill excluded       75,133           77,059
power at TT, workload               90.97 mW         91.09 mW
==================================  ===============  ===============

8. Power and supply
===================

The tile draws its supply from its M9 straps (section 1). On the workload
test at TT the base draws 90.97 mW (run signoff-third). The ten SRAMs are counted in it at a
fixed 35 mW (4.0 mW for each bank, 1.5 mW for each table), because their
views carry no power, so the total is an estimate. With the M9 straps taken as ideal supplies, the static drop
inside the tile is 1.69% on VDD and 1.66% on VSS at its worst point,
beside the local table. The top level's own drop, from the bumps to the
tile's straps, adds to this figure, so the top must keep its share within
the 2.5% limit less the tile's 1.7%.

9. What was not checked
=======================

The SRAMs have a typical view only, which the flow and the sign-off run
use at every corner with a 10% cell derate, so every path through a macro is
an estimate. The GDS holds the SRAMs as black boxes, so DRC and LVS do
not see inside them. No antenna rule is checked, since the kit has none.
The three SPEF files come from one set of extraction rules. Flat timing
across the top level's tree and the tile's model has not been run. The
link layer and the allocator are checked only against the testbench's
models of them.
